# Arrowtown-ATU build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
export THREADS FLOW_HOME

PART := atu_part
PART_BUILD := build/$(PART)
export BUILD_DIR = $(PART_BUILD)

# partition outline: core rows and aspect, port region width (um)
CORE_ROWS ?= 277
CORE_ASPECT ?= 1.40
PORT_REGION ?= 14.6
export CORE_ROWS CORE_ASPECT PORT_REGION

PART_RTL := $(addprefix rtl/,atu_pkg.sv atu_sync.sv atu_clk_gate.sv atu_clk_mux.sv \
  atu_sram.sv atu_alu_int.sv atu_fadd32.sv atu_fadd16x2.sv atu_bank.sv atu_ring_node.sv atu_part.sv)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth-part floorplan-part place-part timing-part clock-part eco-part check-floorplan \
  test-check-floorplan ci-flow model bench ci clean-part FORCE

all: timing-part

# Each stage hashes its inputs and reruns only when their content changes.
define input_hash
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(PART_BUILD)/synth/inputs.md5: $(PART_RTL) syn/atu_part.tcl syn/abc_delay.script FORCE
	$(call input_hash,$(THREADS))

$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/synth/inputs.md5
	SYNTH_DIR=$(PART_BUILD)/synth SYNTH_PERIOD=1111 SYNTH_ABC_SCRIPT=syn/abc_delay.script \
	  RTL_FILES="$(PART_RTL)" yosys -c syn/atu_part.tcl > $(PART_BUILD)/synth/yosys.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/synth/yosys.log; exit 1; }
	@grep -E "cells$$|Chip area" $(PART_BUILD)/synth/stat.rpt

synth-part: $(PART_BUILD)/synth/$(PART).v

# floorplan
$(PART_BUILD)/floorplan/inputs.md5: $(PART_BUILD)/synth/$(PART).v flow/atu_part/floorplan.tcl \
  flow/atu_part/setup.tcl flow/lib/common.tcl constraints/atu_part.func.sdc FORCE
	$(call input_hash,$(CORE_ROWS) $(CORE_ASPECT) $(PORT_REGION))

$(PART_BUILD)/floorplan/$(PART).odb: $(PART_BUILD)/floorplan/inputs.md5
	$(OPENROAD) flow/atu_part/floorplan.tcl > $(PART_BUILD)/floorplan/openroad.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/floorplan/openroad.log; exit 1; }

floorplan-part: $(PART_BUILD)/floorplan/$(PART).odb

# placement
$(PART_BUILD)/place/inputs.md5: $(PART_BUILD)/floorplan/$(PART).odb flow/atu_part/place.tcl \
  flow/lib/scan.tcl flow/atu_part/setup.tcl flow/lib/common.tcl constraints/atu_part.func.sdc FORCE
	$(call input_hash,$(THREADS))

$(PART_BUILD)/place/$(PART).odb: $(PART_BUILD)/place/inputs.md5
	$(OPENROAD) flow/atu_part/place.tcl > $(PART_BUILD)/place/openroad.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/place/openroad.log; exit 1; }

place-part: $(PART_BUILD)/place/$(PART).odb

# timing at the slow corner after placement, both modes
$(PART_BUILD)/timing/summary.rpt: $(PART_BUILD)/place/$(PART).odb flow/atu_part/timing.tcl \
  constraints/atu_part.func.sdc constraints/atu_part.shift.sdc
	@mkdir -p $(@D)
	for mode in func shift; do \
	  TIMING_MODE=$$mode $(OPENROAD) flow/atu_part/timing.tcl > $(PART_BUILD)/timing/$$mode.log 2>&1 \
	    || { tail -20 $(PART_BUILD)/timing/$$mode.log; exit 1; }; \
	done
	cat $(PART_BUILD)/timing/func/summary.rpt $(PART_BUILD)/timing/shift/summary.rpt > $@
	@cat $@

timing-part: $(PART_BUILD)/timing/summary.rpt

# views for the top: abstract LEF and one Liberty model a corner, each
# corner in a session of its own
PART_VIEWS := $(PART_BUILD)/place/$(PART).lef $(foreach corner,SS TT FF,$(PART_BUILD)/place/$(PART)_$(corner).lib)

$(PART_VIEWS) &: $(PART_BUILD)/place/$(PART).odb flow/atu_part/views.tcl flow/atu_part/setup.tcl \
  constraints/atu_part.func.sdc
	@mkdir -p $(PART_BUILD)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD) flow/atu_part/views.tcl > $(PART_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(PART_BUILD)/views/$$corner.log; exit 1; }; \
	done

views-part: $(PART_VIEWS)

# placed picture for the documents
$(PART_BUILD)/place/$(PART).png: $(PART_BUILD)/place/$(PART).odb scripts/layout_png.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/layout_png.py --def $(PART_BUILD)/place/$(PART).def \
	  --groups $(PART_BUILD)/place/$(PART)_fences.def --png $@

layout-part: $(PART_BUILD)/place/$(PART).png

# clock tree and hold repair (the routing stage follows)
$(PART_BUILD)/cts/$(PART).odb: $(PART_BUILD)/place/$(PART).odb flow/atu_part/clock.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/atu_part/clock.tcl > $(PART_BUILD)/cts/openroad.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/cts/openroad.log; exit 1; }

clock-part: $(PART_BUILD)/cts/$(PART).odb

# timing round with SLVT freed
eco-part: $(PART_BUILD)/place/$(PART).odb flow/atu_part/eco.tcl
	@mkdir -p $(PART_BUILD)/eco
	$(OPENROAD) flow/atu_part/eco.tcl > $(PART_BUILD)/eco/openroad.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/eco/openroad.log; exit 1; }

# floorplan and scan targets on the placed partition
check-floorplan: $(PART_BUILD)/place/$(PART).odb
	$(PYTHON) scripts/check_floorplan.py --def $(PART_BUILD)/place/$(PART).def \
	  --rows $(CORE_ROWS) --aspect $(CORE_ASPECT) --scan-chains 2

# The checker must reject the broken case.
test-check-floorplan:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	  --rows 10 --aspect 1.40 --scan-chains 2; then \
	  echo "check_floorplan.py passed a broken floorplan"; exit 1; \
	else echo "check_floorplan.py rejected the broken floorplan as it should"; fi

# synthesis through global placement with the sign-off checks that apply
ci-flow: $(PART_BUILD)/floorplan/$(PART).odb test-check-floorplan
	@mkdir -p $(PART_BUILD)/ci
	PLACE_STOP=global $(OPENROAD) flow/atu_part/place.tcl > $(PART_BUILD)/ci/openroad.log 2>&1 \
	  || { tail -30 $(PART_BUILD)/ci/openroad.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(PART_BUILD)/ci/$(PART).def \
	  --rows $(CORE_ROWS) --aspect $(CORE_ASPECT) --scan-chains 2 --no-utilization

model:
	$(MAKE) -C model

# the testbench on the RTL, as sign-off runs it
bench:
	signoff run signoff/atu_top.toml --only bench -j $(THREADS) --out build/signoff/bench_top

# the landing checks: function of both levels, the partition through global
# placement with its floorplan checks, and early sign-off of both levels
CI_CHECKS ?= lock,design,bench,mutants
ci:
	signoff run signoff/atu_part.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_part
	signoff run signoff/atu_top.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_top
	$(MAKE) ci-flow
	signoff run signoff/atu_part.toml --early $(PART_BUILD)/ci/$(PART).odb -j $(THREADS) --out build/signoff/ci_part_early
	$(MAKE) synth-top
	signoff run signoff/atu_top.toml --early build/atu_top/synth/atu_top.v -j $(THREADS) --out build/signoff/ci_top_early

clean-part:
	rm -rf $(PART_BUILD)/synth $(PART_BUILD)/floorplan $(PART_BUILD)/place $(PART_BUILD)/timing \
	  $(PART_BUILD)/cts $(PART_BUILD)/eco $(PART_BUILD)/ci

FORCE:

-include flow/atu_top/top.mk
