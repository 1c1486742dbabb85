# IR drop maps for the integration notes, included by the root Makefile

IR_MAP_OUT ?= build/integration/ir
IR_MAP_PART_RUNS ?= build/signoff/atu_part build/signoff/atu_part-shift
IR_MAP_TOP_RUNS ?= build/signoff/atu_top build/signoff/atu_top-shift
IR_MAP_DOC ?= atu_part_func_VSS atu_part_shift_VSS atu_top_func_VSS atu_top_shift_VDD
IR_MAP := $(PYTHON) scripts/ir_map.py

.PHONY: ir-maps ir-maps-doc test-ir-map

# Every map names the run that made it, which the sign-off outputs do not
# record, so both names are given on the command line (IR_PART_RUN=T13
# IR_TOP_RUN=T14).
ir-maps:
	@[ -n "$(IR_PART_RUN)" ] && [ -n "$(IR_TOP_RUN)" ] || { \
	  echo "ir-maps: name the runs, e.g. make ir-maps IR_PART_RUN=T13 IR_TOP_RUN=T14"; exit 1; }
	@status=0; \
	for run in $(IR_MAP_PART_RUNS); do \
	  $(IR_MAP) --run $$run --label "run $(IR_PART_RUN)" --out $(IR_MAP_OUT) || status=1; \
	done; \
	for run in $(IR_MAP_TOP_RUNS); do \
	  $(IR_MAP) --run $$run --label "run $(IR_TOP_RUN)" --out $(IR_MAP_OUT) || status=1; \
	done; \
	exit $$status

# the chosen maps into doc/, where they are committed
ir-maps-doc: ir-maps
	@for name in $(IR_MAP_DOC); do \
	  cp $(IR_MAP_OUT)/$$name.png doc/ir_$$name.png || exit 1; \
	  echo "doc/ir_$$name.png from $(IR_MAP_OUT)/$$name.png"; \
	done

# A row that is not a number, a missing rail and a file with the wrong
# columns must each be rejected with their reason.
IR_MAP_TEST := build/integration/test
test-ir-map:
	@rm -rf $(IR_MAP_TEST) && mkdir -p $(IR_MAP_TEST)
	@cp -r tests/cases/bad_ir_map $(IR_MAP_TEST)/missing && rm $(IR_MAP_TEST)/missing/ir/VSS.voltage.csv
	@cp -r tests/cases/bad_ir_map $(IR_MAP_TEST)/columns && sed -i '1s/,Voltage$$/,Current/' $(IR_MAP_TEST)/columns/ir/VDD.voltage.csv
	@for case in unparsed:tests/cases/bad_ir_map:"VSS.voltage.csv line 4: not a number" \
	  missing:$(IR_MAP_TEST)/missing:"cannot read the VSS voltages" \
	  columns:$(IR_MAP_TEST)/columns:"VDD.voltage.csv line 1: columns"; do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; reason=$${rest#*:}; \
	  if $(IR_MAP) --run $$run --label "bad case $$name" --out $(IR_MAP_TEST)/$$name.out \
	    > $(IR_MAP_TEST)/$$name.log 2>&1; then \
	    echo "ir_map.py passed the bad case $$name"; exit 1; \
	  elif ! grep -q "^FAIL .*$$reason" $(IR_MAP_TEST)/$$name.log; then \
	    cat $(IR_MAP_TEST)/$$name.log; echo "ir_map.py failed on $$name for another reason"; exit 1; \
	  elif ls $(IR_MAP_TEST)/$$name.out/*.png > /dev/null 2>&1; then \
	    echo "ir_map.py drew a map from the bad case $$name"; exit 1; \
	  else \
	    echo "ir_map.py rejected $$name as it should:"; grep -m 1 "^FAIL" $(IR_MAP_TEST)/$$name.log; \
	  fi; \
	done
