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
CORE_ROWS ?= 281
CORE_ASPECT ?= 1.40
PORT_REGION ?= 14.6
export CORE_ROWS CORE_ASPECT PORT_REGION

PART_RTL := $(addprefix rtl/,atu_pkg.sv atu_sync.sv atu_clk_gate.sv atu_clk_mux.sv \
  atu_sram.sv atu_alu_int.sv atu_fadd32.sv atu_fadd16x2.sv atu_bank.sv atu_ring_node.sv atu_part.sv)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth-part floorplan-part place-part timing-part clock-part route-part tune-part final-part eco-part check-floorplan \
  test-check-floorplan ci-flow model bench ci clean-part FORCE

all: timing-part

# Each stage hashes its inputs and reruns only when their content changes.
define input_hash
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LVT cells at the slow corner in one Liberty file for ABC, which takes a
# list of files as separate libraries and then finds no inverter
SYNTH_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MERGED_LIB := build/lib/merged_LVT_SS.lib
$(MERGED_LIB): flow/atu_top/merge_lib.py
	@mkdir -p $(@D)
	$(PYTHON) $< $@ $(addprefix $(SYNTH_KIT_LIB)/,asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)

# synthesis
$(PART_BUILD)/synth/inputs.md5: $(PART_RTL) syn/atu_part.tcl syn/abc_delay.script $(MERGED_LIB) FORCE
	$(call input_hash,$(THREADS))

$(PART_BUILD)/synth/$(PART).v: $(PART_BUILD)/synth/inputs.md5
	SYNTH_DIR=$(PART_BUILD)/synth SYNTH_PERIOD=1111 SYNTH_ABC_SCRIPT=syn/abc_delay.script SYNTH_ABC_LIB=$(MERGED_LIB) \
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

# placed picture for the documents
$(PART_BUILD)/place/$(PART).png: $(PART_BUILD)/place/$(PART).odb scripts/layout_png.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/layout_png.py --def $(PART_BUILD)/place/$(PART).def \
	  --groups $(PART_BUILD)/place/$(PART)_fences.def --png $@

layout-part: $(PART_BUILD)/place/$(PART).png

# clock tree and hold repair, hold at both corners
HOLD_CORNERS := SS FF
$(PART_BUILD)/cts/inputs.md5: $(PART_BUILD)/place/$(PART).odb flow/atu_part/clock.tcl flow/atu_part/setup.tcl \
  flow/lib/common.tcl constraints/atu_part.func.sdc FORCE
	$(call input_hash,$(THREADS) $(HOLD_CORNERS))

$(PART_BUILD)/cts/$(PART).odb: $(PART_BUILD)/cts/inputs.md5
	FLOW_CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/atu_part/clock.tcl > $(PART_BUILD)/cts/openroad.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/cts/openroad.log; exit 1; }

clock-part: $(PART_BUILD)/cts/$(PART).odb

# global and detailed routing, fill
$(PART_BUILD)/route/inputs.md5: $(PART_BUILD)/cts/$(PART).odb flow/atu_part/route.tcl flow/atu_part/setup.tcl \
  flow/lib/common.tcl constraints/atu_part.func.sdc constraints/atu_part.shift.sdc FORCE
	$(call input_hash,$(THREADS) $(HOLD_CORNERS))

$(PART_BUILD)/route/$(PART).odb: $(PART_BUILD)/route/inputs.md5
	for step in shift global detail; do \
	  FLOW_CORNERS="$(HOLD_CORNERS)" ROUTE_STEP=$$step $(OPENROAD) flow/atu_part/route.tcl > $(PART_BUILD)/route/$$step.log 2>&1 \
	    || { tail -20 $(PART_BUILD)/route/$$step.log; exit 1; }; \
	done

route-part: $(PART_BUILD)/route/$(PART).odb

# shift-mode hold ECO on the routed database
$(PART_BUILD)/tune/$(PART).odb: $(PART_BUILD)/route/$(PART).odb flow/atu_part/tune.tcl flow/atu_part/extract.tcl \
  constraints/atu_part.shift.sdc
	@mkdir -p $(@D); rm -f $(@D)/access_nets.txt $(@D)/attempt*.log; \
	for attempt in 1 2 3 4 5 6; do \
	  echo "FLOW_CORNERS=\"$(HOLD_CORNERS)\" $(OPENROAD) flow/atu_part/tune.tcl (attempt $$attempt)"; \
	  FLOW_CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/atu_part/tune.tcl > $(@D)/openroad.log 2>&1 && break; \
	  grep -q "^tune: DRT-1231" $(@D)/openroad.log || { tail -20 $(@D)/openroad.log; exit 1; }; \
	  cp $(@D)/openroad.log $(@D)/attempt$$attempt.log; \
	  [ $$attempt -lt 6 ] || { echo "tune: the router stopped six times on pins without access"; exit 1; }; \
	done; \
	{ cat $(@D)/attempt*.log 2>/dev/null; cat $(@D)/openroad.log; } | grep "^tune:"

tune-part: $(PART_BUILD)/tune/$(PART).odb

# final database, netlist, abstract, parasitics and GDS
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds
PART_FINAL := $(PART_BUILD)/final

$(PART_FINAL)/$(PART).odb: $(PART_BUILD)/tune/$(PART).odb flow/atu_part/final.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/atu_part/final.tcl > $(@D)/openroad.log 2>&1 \
	  || { tail -20 $(@D)/openroad.log; exit 1; }

$(PART_FINAL)/$(PART).gds: $(PART_FINAL)/$(PART).odb scripts/write_gds.py
	klayout -zz -r scripts/write_gds.py -rd def_path=$(PART_FINAL)/$(PART).def -rd top=$(PART) -rd out=$@ \
	  -rd lefs="$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_128x64.lef" \
	  -rd gds="$(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd empty="fakeregfile_128x64" > $(PART_FINAL)/gds.log 2>&1 || { tail -20 $(PART_FINAL)/gds.log; exit 1; }

# Liberty models for the top, one corner a session: each corner's model for
# max analysis and its early model for min analysis
PART_LIBS := $(foreach corner,SS TT FF,$(PART_FINAL)/$(PART)_$(corner).lib $(PART_FINAL)/$(PART)_$(corner)_early.lib)

$(PART_FINAL)/$(PART)_%.lib: $(PART_FINAL)/$(PART).odb flow/atu_part/views.tcl flow/lib/timing_model.tcl \
  constraints/atu_part.func.sdc flow/atu_part/order_arcs.py
	CORNER=$* $(OPENROAD) flow/atu_part/views.tcl > $(PART_FINAL)/views_$*.log 2>&1 \
	  || { tail -20 $(PART_FINAL)/views_$*.log; exit 1; }
	$(PYTHON) flow/atu_part/order_arcs.py $@
	$(PYTHON) flow/atu_part/order_arcs.py $(PART_FINAL)/$(PART)_$*_early.lib

$(PART_FINAL)/$(PART)_%_early.lib: $(PART_FINAL)/$(PART)_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

final-part: $(PART_FINAL)/$(PART).gds $(PART_LIBS)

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
# placement with its floorplan checks, the four-state run, the own checks on
# their bad cases, and early sign-off of both levels
CI_CHECKS ?= lock,design,bench,mutants,coverage
ci:
	signoff run signoff/atu_part.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_part
	signoff run signoff/atu_top.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_top
	$(MAKE) ci-flow
	$(MAKE) xprop-rtl test-xprop test-flat-timing test-own-checks test-ir-map
	signoff run signoff/atu_part.toml --early $(PART_BUILD)/ci/$(PART).odb -j $(THREADS) --out build/signoff/ci_part_early
	$(MAKE) synth-top
	signoff run signoff/atu_top.toml --early build/atu_top/synth/atu_top.v -j $(THREADS) --out build/signoff/ci_top_early

# Full sign-off from this checkout: both levels to GDS, the command on each
# configuration, then the project's own scripts. The partition's two runs go
# while the top is laid out, and the top's two side by side; the top's run
# reads the partition's from build/signoff/atu_part, so it starts after it.
# Every step runs even when one before it fails, so that every miss is
# known; the target fails if any did.
SIGNOFF_RUNS := signoff-part signoff-part-shift signoff-top signoff-top-shift
OWN_CHECKS := check-floorplan check-cells-part check-cells-top check-top-floorplan check-sram-power-part check-sram-pin-vias \
  xprop-rtl xprop-netlist flat-timing scan-sim-part scan-sim-top test-scan-sim test-own-checks test-xprop \
  test-flat-timing
.PHONY: signoff signoff-layout signoff-runs signoff-part-runs own-checks $(SIGNOFF_RUNS)

signoff:
	@status=0; \
	$(MAKE) final-part || status=1; \
	$(MAKE) -k -j 2 final-top signoff-part-runs || status=1; \
	$(MAKE) -k -j 2 signoff-top signoff-top-shift || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) test-handoff || status=1; \
	exit $$status

signoff-layout: final-part
	$(MAKE) final-top

signoff-runs: $(SIGNOFF_RUNS)

# On the cores that the top's layout leaves free (TOP_CPUS)
SIGNOFF_PART_CPUS ?= 0-6

signoff-part-runs:
	@status=0; \
	taskset -c $(SIGNOFF_PART_CPUS) $(MAKE) signoff-part || status=1; \
	taskset -c $(SIGNOFF_PART_CPUS) $(MAKE) signoff-part-shift || status=1; \
	exit $$status

signoff-part:
	signoff run signoff/atu_part.toml -j $(THREADS) --record

signoff-part-shift:
	signoff run signoff/atu_part_shift.toml -j $(THREADS) --record

signoff-top:
	signoff run signoff/atu_top.toml -j $(THREADS) --record

signoff-top-shift:
	signoff run signoff/atu_top_shift.toml -j $(THREADS) --record

own-checks: $(OWN_CHECKS)

clean-part:
	rm -rf $(PART_BUILD)/synth $(PART_BUILD)/floorplan $(PART_BUILD)/place $(PART_BUILD)/timing \
	  $(PART_BUILD)/cts $(PART_BUILD)/eco $(PART_BUILD)/tune $(PART_BUILD)/ci

FORCE:

-include flow/atu_top/top.mk
include scripts/checks.mk
include scripts/own_runs.mk
include scripts/scan_sim.mk
include scripts/integration.mk
include scripts/handoff.mk
include scripts/pictures.mk
