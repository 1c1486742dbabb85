#!/usr/bin/env bash
# Flat timing of atu_top and its partitions in OpenSTA, each corner and mode in a session of its own
set -euo pipefail

usage() {
  cat <<EOF
usage: $0 [--top-out DIR] [--part-out DIR] [--corners "SS FF"] [--modes "func shift"]
          [--max-unannotated N] [--out DIR]
       $0 --debug --top-netlist FILE --part-netlist FILE [--top-spef FILE] [--part-spef FILE] ...

Without --debug, each level's sign-off run folder gives layout/final.v and
parasitics/CORNER.spef, and the top's gives the registers that the port
budgets count from (timing/MODE/CORNER/effective.sdc). --debug takes
netlists and parasitics as given, skips the annotation limit and never
passes: it only tries the mechanics.
EOF
  exit 2
}

cd "$(dirname "$0")/.."

top_out=build/signoff/atu_top
part_out=build/signoff/atu_part
corners="SS FF"
modes="func shift"
max_unannotated=0
out=build/flat
debug=0
top_netlist=
part_netlist=
top_spef=
part_spef=
reference_sdc=
while [ $# -gt 0 ]; do
  case $1 in
    --top-out) top_out=$2; shift 2 ;;
    --part-out) part_out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --max-unannotated) max_unannotated=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --debug) debug=1; shift ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [ $debug = 1 ]; then
  [ -n "$top_netlist" ] && [ -n "$part_netlist" ] || usage
  out=$out/debug
fi
case $out in
  build/flat|build/flat/*) ;;
  *) echo "FLAT FAIL: the output folder must be under build/flat"; exit 1 ;;
esac
command -v sta > /dev/null || { echo "FLAT FAIL: sta is not on PATH"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FLAT FAIL: FLOW_HOME is not set"; exit 1; }

failed=0
for corner in $corners; do
  for mode in $modes; do
    run=$out/${mode}_$corner
    mkdir -p "$run"
    if [ $debug = 0 ]; then
      top_netlist=$top_out/layout/final.v
      part_netlist=$part_out/layout/final.v
      top_spef=$top_out/parasitics/$corner.spef
      part_spef=$part_out/parasitics/$corner.spef
      reference_sdc=$top_out/timing/$mode/$corner/effective.sdc
    fi
    echo "flat_timing: $mode at $corner in $run"
    status=0
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$run FLAT_DEBUG=$debug \
      FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef FLAT_REFERENCE_SDC=$reference_sdc FLAT_MAX_UNANNOTATED=$max_unannotated \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$run/sta.log" 2>&1 || status=$?
    grep -E '^(FIGURE|FLAT |partition copies|clock |[A-Za-z_0-9]+ +(-?[0-9.]+|-) +(-?[0-9.]+|-)$)' "$run/sta.log" || true
    if [ $debug = 1 ]; then
      grep -q "^FLAT DEBUG ${mode}_$corner" "$run/sta.log" && [ $status = 0 ] || { tail -5 "$run/sta.log"; failed=1; }
    elif [ $status != 0 ] || ! grep -q "^FLAT PASS ${mode}_$corner" "$run/sta.log"; then
      grep -q "^FLAT FAIL" "$run/sta.log" || { tail -5 "$run/sta.log"; echo "FLAT FAIL ${mode}_$corner: sta exit $status"; }
      failed=1
    fi
  done
done

if [ $failed = 1 ]; then
  echo "FLAT FAIL"
  exit 1
fi
[ $debug = 1 ] && echo "FLAT DEBUG DONE: mechanics only, no timing verdict" || echo "FLAT PASS"
