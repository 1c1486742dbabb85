# Four-state reset runs and flat timing, included by the root Makefile

.PHONY: xprop-rtl xprop-netlist flat-timing test-xprop test-flat-timing

# four-state reset runs
# XPROP_TOP_NETLIST = rtl keeps the top as RTL around the partition netlist.
XPROP_TOP_NETLIST ?= build/atu_top/final/atu_top.v
XPROP_PART_NETLIST ?= build/atu_part/final/atu_part.v
XPROP_TOP_ARGS = $(if $(filter rtl,$(XPROP_TOP_NETLIST)),--top-rtl,--top-netlist $(XPROP_TOP_NETLIST))

xprop-rtl:
	scripts/xprop_run.sh rtl --out build/xprop/rtl

xprop-netlist:
	scripts/xprop_run.sh netlist $(XPROP_TOP_ARGS) --part-netlist $(XPROP_PART_NETLIST) --out build/xprop/netlist

# Each mutant drops the reset of one control register and must fail with
# X on an output.
XPROP_BAD_CASES ?= queue_reset:rtl/atu_req.sv counter_reset:rtl/atu_ring_node.sv

test-xprop:
	@for case in $(XPROP_BAD_CASES); do \
	  name=$${case%%:*}; file=$${case#*:}; log=build/xprop/bad_$$name.log; \
	  mkdir -p build/xprop; \
	  if scripts/xprop_run.sh rtl --mutate $$file tests/cases/bad_xprop_$$name.sed \
	    --out build/xprop/bad_$$name > $$log 2>&1; then \
	    echo "xprop_run.sh passed the bad case $$name"; exit 1; \
	  elif ! grep -q "^XPROP ERROR" $$log; then \
	    tail -5 $$log; echo "xprop_run.sh failed on $$name without an X report"; exit 1; \
	  else \
	    echo "xprop_run.sh rejected $$name as it should:"; grep -m 2 "^XPROP ERROR" $$log; \
	  fi; \
	done

# flat timing from both levels' sign-off runs
FLAT_TOP_OUT ?= build/signoff/atu_top
FLAT_PART_OUT ?= build/signoff/atu_part
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_MAX_UNANNOTATED ?= 0

flat-timing:
	scripts/flat_timing.sh --top-out $(FLAT_TOP_OUT) --part-out $(FLAT_PART_OUT) --corners "$(FLAT_CORNERS)" \
	  --modes "$(FLAT_MODES)" --max-unannotated $(FLAT_MAX_UNANNOTATED) --out build/flat

# A top that does not link, a missing partition SPEF and a partition SPEF
# without one of its nets must each fail, and so must a shift run in which
# one scan flop's SE is not held by scan_en, and a top whose clock net
# brings too slow a slew into the partitions.
test-flat-timing:
	@rm -rf build/flat/bad_unlinked build/flat/bad_missing build/flat/bad_unannotated build/flat/bad_shift_enable \
	  build/flat/bad_slew
	@for level in top part; do \
	  dir=build/flat/bad_unlinked/atu_$$level; mkdir -p $$dir/layout $$dir/parasitics; \
	  cp tests/cases/bad_flat_unlinked_$$level.v $$dir/layout/final.v; touch $$dir/parasitics/SS.spef; \
	  dir=build/flat/bad_unannotated/atu_$$level; mkdir -p $$dir/layout $$dir/parasitics; \
	  cp tests/cases/bad_flat_unannotated_$$level.v $$dir/layout/final.v; \
	  cp tests/cases/bad_flat_unannotated_$$level.spef $$dir/parasitics/SS.spef; \
	done
	@cp -r build/flat/bad_unlinked build/flat/bad_missing
	@rm build/flat/bad_missing/atu_part/parasitics/SS.spef
	@for case in unlinked:link_design missing:"missing input" unannotated:"8 drivers not fully annotated"; do \
	  name=$${case%%:*}; reason=$${case#*:}; dir=build/flat/bad_$$name; \
	  if scripts/flat_timing.sh --top-out $$dir/atu_top --part-out $$dir/atu_part --corners SS --modes func \
	    --max-unannotated 0 --out $$dir/run > $$dir/run.log 2>&1; then \
	    echo "flat_timing.sh passed the bad case $$name"; exit 1; \
	  elif ! grep -q "^FLAT FAIL func_SS: $$reason" $$dir/run.log; then \
	    tail -5 $$dir/run.log; echo "flat_timing.sh failed on $$name for another reason"; exit 1; \
	  else \
	    echo "flat_timing.sh rejected $$name as it should:"; grep -m 1 "^FLAT FAIL func_SS" $$dir/run.log; \
	  fi; \
	done
	@dir=build/flat/bad_shift_enable; \
	for level in top part; do \
	  mkdir -p $$dir/atu_$$level/layout $$dir/atu_$$level/parasitics; \
	  cp tests/cases/bad_flat_shift_enable_$$level.v $$dir/atu_$$level/layout/final.v; \
	  touch $$dir/atu_$$level/parasitics/SS.spef; \
	done; \
	if scripts/flat_timing.sh --top-out $$dir/atu_top --part-out $$dir/atu_part --corners SS --modes shift \
	  --max-unannotated 0 --out $$dir/run > $$dir/run.log 2>&1; then \
	  echo "flat_timing.sh passed the bad case shift_enable"; exit 1; \
	elif ! grep -q "^FLAT FAIL shift_SS: 1 scan flops with SE not held at 1 in shift: gen_part.3..u_part/u_flop$$" $$dir/run.log; then \
	  tail -5 $$dir/run.log; echo "flat_timing.sh failed on shift_enable for another reason"; exit 1; \
	else \
	  echo "flat_timing.sh rejected shift_enable as it should:"; grep -m 1 "^FLAT FAIL shift_SS" $$dir/run.log; \
	fi
	@dir=build/flat/bad_slew; \
	mkdir -p $$dir/atu_top/layout $$dir/atu_top/parasitics $$dir/atu_top/timing/func/SS $$dir/atu_part/layout $$dir/atu_part/parasitics; \
	cp tests/cases/bad_flat_slew_top.v $$dir/atu_top/layout/final.v; \
	cp tests/cases/bad_flat_slew_top.spef $$dir/atu_top/parasitics/SS.spef; \
	cp tests/cases/bad_flat_slew_effective.sdc $$dir/atu_top/timing/func/SS/effective.sdc; \
	cp tests/cases/bad_flat_unannotated_part.v $$dir/atu_part/layout/final.v; \
	cp tests/cases/bad_flat_slew_part.spef $$dir/atu_part/parasitics/SS.spef; \
	if scripts/flat_timing.sh --top-out $$dir/atu_top --part-out $$dir/atu_part --corners SS --modes func \
	  --max-unannotated 0 --out $$dir/run > $$dir/run.log 2>&1; then \
	  echo "flat_timing.sh passed the bad case slew"; exit 1; \
	elif ! grep -q "^FLAT FAIL func_SS: .*limit violations: 9 slew, 1 capacitance " $$dir/run.log; then \
	  tail -5 $$dir/run.log; echo "flat_timing.sh failed on slew for another reason"; exit 1; \
	else \
	  echo "flat_timing.sh rejected slew as it should:"; grep -m 1 "^FLAT FAIL func_SS" $$dir/run.log; \
	fi
