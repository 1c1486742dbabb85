# atu_top stages, included by the root Makefile

TOP := atu_top
TOP_BUILD := build/$(TOP)
TOP_THREADS ?= 4
TOP_CPUS ?= 11-14
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_YOSYS := taskset -c $(TOP_CPUS) yosys

# floorplan: spine, south band and channel targets (um); fence width beside each partition
TOP_SPINE ?= 40
TOP_SOUTH_BAND ?= 20
TOP_CHANNEL ?= 5
TOP_FENCE ?= 6
TOP_DENSITY ?= 0.6
export TOP_SPINE TOP_SOUTH_BAND TOP_CHANNEL TOP_FENCE TOP_DENSITY TOP_THREADS

# The partition is synthesised as a black box, so its internals are read
# only to resolve the hierarchy.
TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  rtl/fakeregfile_128x64.sv

# partition views: the placed partition's own once written, else a stand-in
TOP_PART_VIEW ?= $(or $(patsubst %/atu_part.lef,%,$(firstword $(wildcard $(PART_BUILD)/place/atu_part.lef \
  $(PART_BUILD)/floorplan/atu_part.lef))),$(TOP_BUILD)/standin)
export TOP_PART_VIEW

TOP_ENV := TOP_BUILD_DIR=$(TOP_BUILD)
TOP_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SYNTH_LIBS := $(addprefix $(TOP_KIT_LIB)/,asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)

.PHONY: synth-top floorplan-top place-top timing-top picture-top clean-top

$(TOP_BUILD)/standin/atu_part.lef: flow/atu_top/part_standin.py
	@mkdir -p $(@D)
	$(PYTHON) $< $(@D)

$(TOP_BUILD)/lib/merged_LVT_SS.lib: flow/atu_top/merge_lib.py
	@mkdir -p $(@D)
	$(PYTHON) $< $@ $(TOP_SYNTH_LIBS)

# synthesis
$(TOP_BUILD)/synth/inputs.md5: $(TOP_RTL) flow/atu_top/synth.tcl $(TOP_BUILD)/lib/merged_LVT_SS.lib FORCE
	$(call input_hash,)

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/inputs.md5
	TOP_SYNTH_DIR=$(@D) TOP_SYNTH_PERIOD=1111 TOP_SYNTH_LIB=$(TOP_BUILD)/lib/merged_LVT_SS.lib \
	  TOP_RTL_FILES="$(TOP_RTL)" $(TOP_YOSYS) -c flow/atu_top/synth.tcl > $(@D)/yosys.log 2>&1 \
	  || { tail -20 $(@D)/yosys.log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/stat.rpt

synth-top: $(TOP_BUILD)/synth/$(TOP).v

# floorplan
$(TOP_BUILD)/floorplan/inputs.md5: $(TOP_BUILD)/synth/$(TOP).v $(TOP_PART_VIEW)/atu_part.lef \
  flow/atu_top/floorplan.tcl flow/atu_top/scan.tcl flow/lib/scan.tcl flow/atu_top/setup.tcl flow/lib/common.tcl \
  constraints/atu_top.func.sdc FORCE
	$(call input_hash,$(TOP_PART_VIEW) $(TOP_SPINE) $(TOP_SOUTH_BAND) $(TOP_CHANNEL) $(TOP_FENCE))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/inputs.md5
	$(TOP_ENV) $(TOP_OPENROAD) flow/atu_top/floorplan.tcl > $(@D)/openroad.log 2>&1 \
	  || { tail -20 $(@D)/openroad.log; exit 1; }
	@grep -E "^(outline|fence|bumps):" $(@D)/openroad.log

floorplan-top: $(TOP_BUILD)/floorplan/$(TOP).odb

# placement
$(TOP_BUILD)/place/inputs.md5: $(TOP_BUILD)/floorplan/$(TOP).odb flow/atu_top/place.tcl \
  flow/atu_top/scan.tcl flow/lib/scan.tcl flow/atu_top/setup.tcl flow/lib/common.tcl constraints/atu_top.func.sdc FORCE
	$(call input_hash,$(TOP_DENSITY))

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/inputs.md5
	$(TOP_ENV) $(TOP_OPENROAD) flow/atu_top/place.tcl > $(@D)/openroad.log 2>&1 \
	  || { tail -20 $(@D)/openroad.log; exit 1; }

place-top: $(TOP_BUILD)/place/$(TOP).odb picture-top

# timing at the slow corner after placement, both modes
$(TOP_BUILD)/timing/place/%/summary.rpt: $(TOP_BUILD)/place/$(TOP).odb flow/atu_top/timing.tcl \
  constraints/atu_top.%.sdc
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_TIMING_STAGE=place TOP_MODE=$* $(TOP_OPENROAD) flow/atu_top/timing.tcl > $(@D)/openroad.log 2>&1 \
	  || { tail -20 $(@D)/openroad.log; exit 1; }
	@cat $@

timing-top: $(TOP_BUILD)/timing/place/func/summary.rpt $(TOP_BUILD)/timing/place/shift/summary.rpt

# picture of the placed top
$(TOP_BUILD)/place/$(TOP).png: $(TOP_BUILD)/place/$(TOP).odb flow/atu_top/picture.py
	taskset -c $(TOP_CPUS) $(PYTHON_EXE) flow/atu_top/picture.py $(TOP_BUILD)/place/$(TOP).def $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PART_VIEW)/atu_part.lef

picture-top: $(TOP_BUILD)/place/$(TOP).png

clean-top:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/floorplan $(TOP_BUILD)/place $(TOP_BUILD)/timing
