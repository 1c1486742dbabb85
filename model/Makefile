# Murphi models of the request stage and the bank pipeline, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(MODEL_DIR)/../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

# every run: generate, compile, check within the time limit, print the verdict
define check
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$(1).c $(2)
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, time-out after $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$(1).log && [ -n "$$states" ]; then \
	  echo "$(1): PASS, $$states states, $$seconds s"; \
	else \
	  echo "$(1): FAIL (exit $$status), see $(BUILD)/$(1).log"; \
	  grep -A2 -E "error trace for|property .* violated" $(BUILD)/$(1).log | grep -v -E '^$$|error trace for' | head -1; exit 1; \
	fi
endef

.PHONY: all ordering bank_pipeline bank_pipeline_fp4 reference mutants clean

all: reference ordering bank_pipeline bank_pipeline_fp4

reference:
	python3 $(MODEL_DIR)/atu_ref.py --self-test

ordering:
	$(call check,ordering,$(MODEL_DIR)/ordering.m)

bank_pipeline:
	$(call check,bank_pipeline,$(MODEL_DIR)/bank_pipeline.m)

# four-stage FP adder: five bypass sources and a three-cycle hold
bank_pipeline_fp4:
	@mkdir -p $(BUILD)
	sed 's/^  FP_STAGES: 3;/  FP_STAGES: 4;/' $(MODEL_DIR)/bank_pipeline.m > $(BUILD)/bank_pipeline_fp4.m
	grep -q '^  FP_STAGES: 4;' $(BUILD)/bank_pipeline_fp4.m
	$(call check,bank_pipeline_fp4,$(BUILD)/bank_pipeline_fp4.m)

# each mutant must be caught; one thread, so the trace is a shortest one
define mutant
	@mkdir -p $(BUILD)/mutants
	@sed '$(3)' $(MODEL_DIR)/$(1).m > $(BUILD)/mutants/$(2).m
	@! cmp -s $(MODEL_DIR)/$(1).m $(BUILD)/mutants/$(2).m || { echo "$(2): FAIL, edit did not apply"; exit 1; }
	@$(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $(BUILD)/mutants/$(2).c $(BUILD)/mutants/$(2).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/mutants/$(2) $(BUILD)/mutants/$(2).c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/mutants/$(2) > $(BUILD)/mutants/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E "error trace for|property .* violated" $(BUILD)/mutants/$(2).log; then \
	  echo "$(2): caught, $$(grep -A2 -E 'error trace for|property .* violated' $(BUILD)/mutants/$(2).log | grep -v -E '^$$|error trace for' | head -1 | sed 's/^[[:space:]]*//; s/:$$//')"; \
	else \
	  echo "$(2): FAIL, not caught (exit $$status)"; exit 1; \
	fi
endef

mutants:
	$(call mutant,ordering,hold_one_cycle,s/^  HOLD: 2;/  HOLD: 1;/)
	$(call mutant,ordering,hazard_ages_on_issue,s/^  Age();/  if issued > 0 then Age(); end;/)
	$(call mutant,ordering,ready_with_two_entries,s/^  ready := count <= 1;/  ready := count <= 2;/)
	$(call mutant,bank_pipeline,no_w_bypass,s/^    return w.result;/    return e1.sram;/)
	$(call mutant,bank_pipeline,no_wb1_bypass,s/^    return w.valid & w.word = word;/    return false;/)
	$(call mutant,bank_pipeline,no_fp_hold,s/^  FP_HOLD: FP_STAGES - 1;/  FP_HOLD: 0;/)
	$(call mutant,bank_pipeline,rising_edge_write,s/^  FALLING_EDGE_WRITE: true;/  FALLING_EDGE_WRITE: false;/)
	$(call mutant,bank_pipeline,fp4_with_two_cycle_hold,s/^  FP_STAGES: 3;/  FP_STAGES: 4;/;s/^  FP_HOLD: FP_STAGES - 1;/  FP_HOLD: 2;/)

clean:
	rm -rf $(BUILD)
