# Hand-off views for chip integration, included by the root Makefile

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN ?= unnamed
HANDOFF_CPUS ?= 0-2
HANDOFF_JOBS ?= 3

# Port slack bounds of the models against sign-off. A model may be
# pessimistic by 10 ps and 10% of the clock's late arrival at sign-off's
# reference register, but optimistic by 3 ps only, because a chip team that
# times the block by its model would pass a path that fails by as much.
# Each level hands over a model pair per corner (flow/lib/timing_model.tcl),
# the model for max analysis and its early model for min analysis. Written
# by write_timing_model alone, the models of run T40 were up to 23.4 ps
# (partition) and 42.3 ps (top) optimistic; the pairs of run T42, from the
# same layouts, came within 0.6 ps optimistic at SS, TT and FF.
HANDOFF_OPTIMISM_PS ?= 3
HANDOFF_BOUND_PS ?= 10
HANDOFF_BOUND_PCT ?= 10

HANDOFF_PART := $(HANDOFF_DIR)/$(PART)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := taskset -c $(HANDOFF_CPUS) openroad -exit -no_init -threads 1
HANDOFF_STA := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit

HANDOFF_PART_VIEWS := $(addprefix $(HANDOFF_PART)/$(PART),.lef .gds .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef))
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/$(TOP),.lef .gds .v _pg.v .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef _flat_$(corner).spef))
HANDOFF_TIMING := $(foreach level,$(PART) $(TOP),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_CHECKS)/$(level)_$(corner).model.tsv $(HANDOFF_CHECKS)/$(level)_$(corner).reference.tsv))

# make signoff's outputs, read by the recipes below. No rule names them as
# prerequisites, because make would then remake the partition's models
# (their SDC is newer in a fresh checkout) in a build that other runs share.
HANDOFF_INPUTS := $(addprefix $(PART_FINAL)/$(PART),.lef .gds .v _pg.v .odb \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib)) \
  $(addprefix $(TOP_BUILD)/final/$(TOP),.odb .gds .v _pg.v) \
  $(foreach level,$(PART) $(TOP),$(HANDOFF_SIGNOFF)/$(level)/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef \
      $(HANDOFF_SIGNOFF)/$(level)/timing/func/$(corner)/sta.tsv)) \
  $(HANDOFF_SIGNOFF)/$(TOP)-shift/report.json

.PHONY: handoff handoff-inputs handoff-views handoff-manifest check-handoff test-handoff

# tool session with log and wall time
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	$(1) > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(notdir $@).log; exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/times.txt
endef

# views afresh, manifest, checks
handoff:
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory handoff-inputs && \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views && \
	$(MAKE) --no-print-directory handoff-manifest && \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) check-handoff || status=1; \
	echo "handoff $$(( $$(date +%s) - start )) s in all" | tee -a $(HANDOFF_LOGS)/times.txt; \
	exit $$status

handoff-inputs:
	@missing="$(strip $(foreach file,$(HANDOFF_INPUTS),$(if $(wildcard $(file)),,$(file))))"; \
	if [ -n "$$missing" ]; then echo "handoff: missing inputs from make signoff:"; \
	  for file in $$missing; do echo "  $$file"; done; exit 1; fi

handoff-views: $(HANDOFF_PART_VIEWS) $(HANDOFF_TOP_VIEWS)

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --levels $(PART) $(TOP) --run "$(HANDOFF_RUN)" \
	  --out $(HANDOFF_DIR)/manifest.txt

# partition views as the flow wrote them, parasitics as sign-off extracted them
$(HANDOFF_PART)/$(PART)_%.spef:
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/$(PART)/parasitics/$*.spef $@

$(HANDOFF_PART)/%:
	@mkdir -p $(@D)
	cp $(PART_FINAL)/$* $@

# top views
$(HANDOFF_TOP)/$(TOP).%.sdc:
	@mkdir -p $(@D)
	cp constraints/$(TOP).$*.sdc $@

$(HANDOFF_TOP)/$(TOP)_%.spef:
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/$(TOP)/parasitics/$*.spef $@

$(HANDOFF_TOP)/$(TOP).lef: flow/atu_top/handoff.tcl
	$(call handoff_session,$(TOP_ENV) TOP_THREADS=1 HANDOFF_VIEW=lef HANDOFF_DIR=$(@D) \
	  $(HANDOFF_OPENROAD) flow/atu_top/handoff.tcl)

# one corner a session, the partition by the models the top's sign-off read
$(HANDOFF_TOP)/$(TOP)_%.lib: flow/atu_top/handoff.tcl flow/lib/timing_model.tcl
	$(call handoff_session,$(TOP_ENV) TOP_THREADS=1 TOP_PART_VIEW=$(PART_FINAL) FLOW_CORNERS=$* HANDOFF_VIEW=model \
	  HANDOFF_DIR=$(@D) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(TOP)/parasitics/$*.spef $(HANDOFF_OPENROAD) flow/atu_top/handoff.tcl)

$(HANDOFF_TOP)/$(TOP)_%_early.lib: $(HANDOFF_TOP)/$(TOP)_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# the top's parasitics and the partition's, once for each copy
$(HANDOFF_TOP)/$(TOP)_flat_%.spef: scripts/stitch_spef.py
	$(call handoff_session,taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/stitch_spef.py \
	  --top $(HANDOFF_SIGNOFF)/$(TOP)/parasitics/$*.spef --part $(HANDOFF_SIGNOFF)/$(PART)/parasitics/$*.spef \
	  --instances "$$(sed -n 's/^ *$(PART) \\\([^ ]*\) .*/\1/p' $(TOP_BUILD)/final/$(TOP).v)" --out $@)

$(HANDOFF_TOP)/%:
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final/$* $@

# checks: the models alone, and the clock arrival that sign-off's port
# budgets count from, on each level's final database
$(HANDOFF_CHECKS)/$(PART)_%.model.tsv: $(HANDOFF_PART)/$(PART)_%.lib $(HANDOFF_PART)/$(PART)_%_early.lib \
  scripts/handoff_model.tcl
	$(call handoff_session,HANDOFF_LIB=$< HANDOFF_EARLY_LIB=$(word 2,$^) HANDOFF_CELL=$(PART) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=constraints/$(PART).func.sdc HANDOFF_OUT=$@ $(HANDOFF_STA) scripts/handoff_model.tcl)

$(HANDOFF_CHECKS)/$(TOP)_%.model.tsv: $(HANDOFF_TOP)/$(TOP)_%.lib $(HANDOFF_TOP)/$(TOP)_%_early.lib \
  scripts/handoff_model.tcl
	$(call handoff_session,HANDOFF_LIB=$< HANDOFF_EARLY_LIB=$(word 2,$^) HANDOFF_CELL=$(TOP) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=constraints/$(TOP).func.sdc HANDOFF_OUT=$@ $(HANDOFF_STA) scripts/handoff_model.tcl)

$(HANDOFF_CHECKS)/$(PART)_%.reference.tsv: scripts/handoff_reference.tcl
	$(call handoff_session,THREADS=1 CORNER=$* HANDOFF_LEVEL=$(PART) HANDOFF_OUT=$@ \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(PART)/parasitics/$*.spef \
	  HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/$(PART)/timing/func/$*/sta.tsv $(HANDOFF_OPENROAD) scripts/handoff_reference.tcl)

$(HANDOFF_CHECKS)/$(TOP)_%.reference.tsv: scripts/handoff_reference.tcl
	$(call handoff_session,$(TOP_ENV) TOP_THREADS=1 TOP_PART_VIEW=$(PART_FINAL) FLOW_CORNERS=$* HANDOFF_LEVEL=$(TOP) \
	  HANDOFF_OUT=$@ HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(TOP)/parasitics/$*.spef \
	  HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/$(TOP)/timing/func/$*/sta.tsv $(HANDOFF_OPENROAD) scripts/handoff_reference.tcl)

# The partition's views must be those the top's sign-off read, and each
# model's worst port slacks those of its level's sign-off.
HANDOFF_VIEWS_ARGS = --config signoff/atu_top.toml --macro $(PART) \
  --file $(HANDOFF_PART)/$(PART).gds=$(PART_FINAL)/$(PART).gds --file $(HANDOFF_TOP)/$(TOP).gds=$(TOP_BUILD)/final/$(TOP).gds \
  --file $(HANDOFF_TOP)/$(TOP).func.sdc=constraints/$(TOP).func.sdc \
  --file $(HANDOFF_TOP)/$(TOP).shift.sdc=constraints/$(TOP).shift.sdc \
  --runs $(HANDOFF_SIGNOFF)/$(TOP) $(HANDOFF_SIGNOFF)/$(TOP)-shift
HANDOFF_BOUND_ARGS = --optimism-ps $(HANDOFF_OPTIMISM_PS) --bound-ps $(HANDOFF_BOUND_PS) --bound-pct $(HANDOFF_BOUND_PCT)
HANDOFF_TIMING_ARGS = --levels $(PART) $(TOP) --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_BOUND_ARGS)

check-handoff: $(HANDOFF_TIMING)
	@status=0; \
	$(PYTHON) scripts/check_handoff.py views $(HANDOFF_VIEWS_ARGS) --handoff $(HANDOFF_DIR) \
	  > $(HANDOFF_CHECKS)/views.txt 2>&1 || status=1; \
	grep -E "^(FAIL|HANDOFF)" $(HANDOFF_CHECKS)/views.txt; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_handoff.py timing --corner $$corner $(HANDOFF_TIMING_ARGS) --dir $(HANDOFF_CHECKS) \
	    > $(HANDOFF_CHECKS)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|HANDOFF)" $(HANDOFF_CHECKS)/timing_$$corner.log; \
	done; \
	exit $$status

# Each check must reject its bad case: a partition LEF that is not the
# signed-off one, a partition model pair whose hold arc of req_data[28]
# gets a leading 1 (pessimistic), one whose every hold check against clk is
# 10 ps lower (optimistic), and one whose early model is the max model, so
# that output hold is read from the slowest paths (optimistic).
HANDOFF_TEST := $(HANDOFF_DIR)/test
HANDOFF_ARC_FAIL = ^FAIL $(PART) SS clk inputs hold: .*(req_data\[28\], .*(pessimistic)
HANDOFF_HOLD_FAIL = ^FAIL $(PART) SS clk inputs hold: .*(optimistic)
HANDOFF_EARLY_FAIL = ^FAIL $(PART) SS clk outputs hold: .*(optimistic)

# bad SS model pair of the partition: the case, the command that makes it
# from each good model, and the failure that the timing check must report
define handoff_bad_model
	@mkdir -p $(HANDOFF_TEST)/$(1)
	@changed=0; for model in $(PART)_SS $(PART)_SS_early; do \
	  $(2) $(HANDOFF_PART)/$$model.lib > $(HANDOFF_TEST)/$(1)/$$model.lib || exit 1; \
	  cmp -s $(HANDOFF_PART)/$$model.lib $(HANDOFF_TEST)/$(1)/$$model.lib || changed=1; \
	done; [ $$changed = 1 ] || { echo "$(1) changed neither model"; exit 1; }
	@cp $(HANDOFF_CHECKS)/$(PART)_SS.reference.tsv $(HANDOFF_TEST)/$(1)/
	@HANDOFF_LIB=$(HANDOFF_TEST)/$(1)/$(PART)_SS.lib HANDOFF_EARLY_LIB=$(HANDOFF_TEST)/$(1)/$(PART)_SS_early.lib \
	  HANDOFF_CELL=$(PART) HANDOFF_CORNER=SS \
	  HANDOFF_SDC=constraints/$(PART).func.sdc HANDOFF_OUT=$(HANDOFF_TEST)/$(1)/$(PART)_SS.model.tsv \
	  $(HANDOFF_STA) scripts/handoff_model.tcl > $(HANDOFF_TEST)/$(1)/model.log 2>&1 \
	  || { tail -5 $(HANDOFF_TEST)/$(1)/model.log; exit 1; }
	@if $(PYTHON) scripts/check_handoff.py timing --corner SS --levels $(PART) --signoff $(HANDOFF_SIGNOFF) \
	  $(HANDOFF_BOUND_ARGS) --dir $(HANDOFF_TEST)/$(1) > $(HANDOFF_TEST)/$(1)/timing.log 2>&1; then \
	  echo "check_handoff.py passed the bad case $(1)"; exit 1; \
	elif ! grep -q "$(3)" $(HANDOFF_TEST)/$(1)/timing.log; then \
	  cat $(HANDOFF_TEST)/$(1)/timing.log; echo "check_handoff.py failed on $(1) for another reason"; exit 1; \
	else echo "check_handoff.py rejected $(1) as it should:"; grep -m 1 "$(3)" $(HANDOFF_TEST)/$(1)/timing.log; fi
endef

test-handoff: $(HANDOFF_PART)/$(PART)_SS.lib $(HANDOFF_PART)/$(PART)_SS_early.lib $(HANDOFF_CHECKS)/$(PART)_SS.reference.tsv
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/views/$(PART)
	@cp tests/cases/bad_handoff_part.lef $(HANDOFF_TEST)/views/$(PART)/$(PART).lef
	@for corner in $(HANDOFF_CORNERS); do cp $(PART_FINAL)/$(PART)_$$corner.lib $(HANDOFF_TEST)/views/$(PART)/; done
	@if $(PYTHON) scripts/check_handoff.py views --config signoff/atu_top.toml --macro $(PART) \
	  --handoff $(HANDOFF_TEST)/views --runs $(HANDOFF_SIGNOFF)/$(TOP) > $(HANDOFF_TEST)/views.log 2>&1; then \
	  echo "check_handoff.py passed the bad case part_lef"; exit 1; \
	elif ! grep -q "^FAIL $(HANDOFF_TEST)/views/$(PART)/$(PART).lef differs from" $(HANDOFF_TEST)/views.log; then \
	  cat $(HANDOFF_TEST)/views.log; echo "check_handoff.py failed on part_lef for another reason"; exit 1; \
	else echo "check_handoff.py rejected part_lef as it should:"; grep -m 1 "^FAIL" $(HANDOFF_TEST)/views.log; fi
	$(call handoff_bad_model,part_arc,sed -f tests/cases/bad_handoff_arc.sed,$(HANDOFF_ARC_FAIL))
	$(call handoff_bad_model,part_hold,awk -f tests/cases/bad_handoff_hold.awk,$(HANDOFF_HOLD_FAIL))
	$(call handoff_bad_model,part_early,sh tests/cases/bad_handoff_early.sh,$(HANDOFF_EARLY_FAIL))
