# Scan shift simulation of the netlists, included by the root Makefile

SCAN_SIM_DIR ?= build/scan_sim
SCAN_SIM_JOBS ?= 2
SCAN_PART_NETLIST ?= $(firstword $(wildcard build/atu_part/final/atu_part.v) build/atu_part/place/atu_part.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/atu_top/final/atu_top.v) build/atu_top/place/atu_top.v)
SCAN_SIM := $(PYTHON) scripts/scan_shift_sim.py --jobs $(SCAN_SIM_JOBS)

.PHONY: scan-sim-part scan-sim-top test-scan-sim

scan-sim-part:
	$(SCAN_SIM) --level part --part-netlist $(SCAN_PART_NETLIST) --out $(SCAN_SIM_DIR)/part

scan-sim-top:
	$(SCAN_SIM) --level top --part-netlist $(SCAN_PART_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	  --out $(SCAN_SIM_DIR)/top

# Each broken copy of the partition netlist must be rejected, for the reasons
# that its case file expects.
test-scan-sim:
	@for case in tests/cases/bad_scan_*.txt; do \
	  name=$$(basename $$case .txt); \
	  mkdir -p $(SCAN_SIM_DIR)/$$name; \
	  if $(SCAN_SIM) --level part --part-netlist $(SCAN_PART_NETLIST) --case $$case \
	    --out $(SCAN_SIM_DIR)/$$name > $(SCAN_SIM_DIR)/$$name/run.log 2>&1; then \
	    echo "$$name: scan_shift_sim.py passed a broken netlist"; exit 1; \
	  fi; \
	  sed -n 's/^expect //p' $$case > $(SCAN_SIM_DIR)/$$name/expect.txt; \
	  while read -r pattern; do \
	    if ! grep -q -- "$$pattern" $(SCAN_SIM_DIR)/$$name/run.log; then \
	      echo "$$name: rejected, but without '$$pattern' (log $(SCAN_SIM_DIR)/$$name/run.log)"; exit 1; \
	    fi; \
	  done < $(SCAN_SIM_DIR)/$$name/expect.txt; \
	  grep -E "^(bad input|FAIL|SCAN SHIFT)" $(SCAN_SIM_DIR)/$$name/run.log | head -8; \
	  echo "$$name: rejected as it should be"; \
	done
