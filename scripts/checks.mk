# Own checks of targets that signoff does not measure, included by the root Makefile

CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECKS_BUILD ?= build/checks
CHECKS_KIT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_LEFS ?= $(addprefix $(CHECKS_KIT_LEF)/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# layouts: the latest stage written at each level
CHECKS_PART_DEF ?= $(firstword $(wildcard $(addprefix build/atu_part/,final/atu_part.def route/atu_part.def \
  cts/atu_part.def)) build/atu_part/place/atu_part.def)
CHECKS_TOP_DEF ?= $(firstword $(wildcard $(addprefix build/atu_top/,final/atu_top.def route/atu_top.def \
  clock/atu_top.def)) build/atu_top/place/atu_top.def)
CHECKS_TOP_PART_LEF ?= $(TOP_PART_VIEW)/atu_part.lef

# SLVT share and hold buffers; ECO hold buffers named otherwise go in CHECKS_HOLD_PATTERNS
CHECKS_MAX_SLVT_PCT ?= 32
CHECKS_MAX_HOLD_PCT ?= 8
CHECKS_HOLD_PATTERNS ?= (^|[./])(shift|part)_hold\d+$$
CHECKS_CELLS_ARGS ?= --lef $(CHECKS_CELL_LEFS) --max-slvt-pct $(CHECKS_MAX_SLVT_PCT) \
  --max-hold-pct $(CHECKS_MAX_HOLD_PCT) $(foreach pattern,$(CHECKS_HOLD_PATTERNS),--hold-pattern '$(pattern)')

# SRAM power: one signoff run a mode, each in its own output folder
CHECKS_POWER_MODES ?= func shift
CHECKS_POWER_PART_RUN ?= build/signoff/atu_part
CHECKS_POWER_TOP_RUN ?= build/signoff/atu_top

# top floorplan; a routed or final DEF must hold signal wiring
CHECKS_MAX_CHANNEL ?= 10
CHECKS_TOP_ROUTED ?= $(filter %/route/atu_top.def %/final/atu_top.def,$(CHECKS_TOP_DEF))

.PHONY: check-cells-part check-cells-top check-sram-power-part check-sram-power-top check-top-floorplan \
  check-sram-pin-vias test-own-checks

check-cells-part:
	$(CHECKS_PYTHON) scripts/check_cells.py --def $(CHECKS_PART_DEF) $(CHECKS_CELLS_ARGS)

check-cells-top:
	$(CHECKS_PYTHON) scripts/check_cells.py --def $(CHECKS_TOP_DEF) $(CHECKS_CELLS_ARGS)

# The func run is read from the folder given, the shift run from the same
# name with -shift added, the variant configuration's own folder.
check-sram-power-part:
	@status=0; for mode in $(CHECKS_POWER_MODES); do \
	  run=$(CHECKS_POWER_PART_RUN)$$([ $$mode = func ] || echo -$$mode); \
	  $(CHECKS_PYTHON) scripts/check_sram_power.py --run $$run --mode $$mode --config signoff/atu_part.toml || status=1; \
	done; exit $$status

check-sram-power-top:
	@status=0; for mode in $(CHECKS_POWER_MODES); do \
	  run=$(CHECKS_POWER_TOP_RUN)$$([ $$mode = func ] || echo -$$mode); \
	  $(CHECKS_PYTHON) scripts/check_sram_power.py --run $$run --mode $$mode --config signoff/atu_top.toml || status=1; \
	done; exit $$status

# The grid's vias onto the SRAMs' M4 pins stay on the pins. Sign-off's DRC
# of the top does not draw the SRAMs inside the partition as their pins, so
# these via shapes stand alone there and break M4.W.3 (signoff/pending).
check-sram-pin-vias:
	$(CHECKS_PYTHON) scripts/check_sram_pin_vias.py --def $(CHECKS_PART_DEF) --lef $(CHECKS_KIT_LEF)/fakeregfile_128x64.lef

check-top-floorplan:
	$(CHECKS_PYTHON) scripts/check_top_floorplan.py --def $(CHECKS_TOP_DEF) --lef $(CHECKS_TOP_PART_LEF) \
	  --max-channel $(CHECKS_MAX_CHANNEL) $(if $(CHECKS_TOP_ROUTED),--routed)

# Each check must reject its bad case with the expected messages: name,
# command, messages separated by |.
define checks_expect_reject
	@if $(2) > $(CHECKS_BUILD)/test/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input"; cat $(CHECKS_BUILD)/test/$(1).log; exit 1; fi
	@echo '$(3)' | tr '|' '\n' | while IFS= read -r message; do \
	  grep -q -F -- "$$message" $(CHECKS_BUILD)/test/$(1).log || { \
	  echo "$(1): rejected, but without '$$message'"; cat $(CHECKS_BUILD)/test/$(1).log; exit 1; }; done
	@echo "$(1): rejected as it should"; grep '^FAIL' $(CHECKS_BUILD)/test/$(1).log | sed 's/^/    /'
endef

test-own-checks:
	@mkdir -p $(CHECKS_BUILD)/test
	$(call checks_expect_reject,cells_slvt,$(CHECKS_PYTHON) scripts/check_cells.py \
	  --def tests/cases/bad_cells_slvt.def $(CHECKS_CELLS_ARGS),FAIL SLVT cells are)
	$(call checks_expect_reject,cells_hold,$(CHECKS_PYTHON) scripts/check_cells.py \
	  --def tests/cases/bad_cells_hold.def $(CHECKS_CELLS_ARGS) --hold-pattern '^eco_hold_\d+$$',FAIL hold buffers take)
	$(call checks_expect_reject,sram_power,$(CHECKS_PYTHON) scripts/check_sram_power.py \
	  --run tests/cases/bad_sram_power --mode func --config tests/cases/bad_sram_power/config.toml,u_bank0.u_sram0.u_mem draws|u_bank0.u_sram0.u_mem port clocks pulse)
	$(call checks_expect_reject,sram_pin_vias,$(CHECKS_PYTHON) scripts/check_sram_pin_vias.py \
	  --def tests/cases/bad_sram_pin_vias.def --lef $(CHECKS_KIT_LEF)/fakeregfile_128x64.lef,FAIL 1 vias reach past|at (2.500, 1.600))
	$(call checks_expect_reject,top_floorplan,$(CHECKS_PYTHON) scripts/check_top_floorplan.py \
	  --def tests/cases/bad_top_floorplan.def --part-size 106.596 76.14,FAIL west channel|FAIL east channel|FAIL gen_part[5].u_part in N|not lsu_rsp_data[3]|not ring_out_done|M8: 1 nets|FAIL partitions inside)
	@$(CHECKS_PYTHON) scripts/check_top_floorplan.py --def tests/cases/good_top_floorplan.def \
	  --part-size 106.596 76.14 --routed > $(CHECKS_BUILD)/test/top_floorplan_good.log 2>&1 \
	  || { echo "top_floorplan: failed the good case"; cat $(CHECKS_BUILD)/test/top_floorplan_good.log; exit 1; }
	@echo "top_floorplan: passed the good case as it should"
