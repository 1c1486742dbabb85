#!/bin/bash
# Build and run the top-level testbench at 6 and 7 partitions on a copy of the RTL.
# Usage: scripts/sim_sizes.sh [partition counts], from the project root.
set -u

SIZES=${*:-"6 7"}
JOBS=${JOBS:-2}
RUNS=("+test=directed" "+test=random +seed=1")
PERIOD=1.1111

# same file order as design.json
RTL="atu_pkg.sv atu_sync.sv atu_reset_sync.sv atu_clk_mux.sv atu_clk_gate.sv atu_sram.sv
atu_alu_int.sv atu_fadd32.sv atu_fadd16x2.sv atu_bank.sv atu_ring_node.sv atu_part.sv
atu_req.sv atu_xbar_req.sv atu_xbar_rsp.sv atu_top.sv fakeregfile_128x64.sv"

cd "$(dirname "$0")/.."
summary=()
failed=0

for n in $SIZES; do
  dir=build/sim_sizes/$n
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"

  # only the copy is edited
  sed -i -E "s/(localparam int ATU_PARTITIONS = )[0-9]+;/\1$n;/" "$dir/rtl/atu_pkg.sv"
  if ! grep -q "localparam int ATU_PARTITIONS = $n;" "$dir/rtl/atu_pkg.sv"; then
    summary+=("$n partitions: ATU_PARTITIONS not found in the copy of atu_pkg.sv  FAIL")
    failed=1
    continue
  fi

  # The bench becomes one large C++ file, which builds four times faster
  # at -O0, and the runs are short.
  sources=()
  for f in $RTL; do
    sources+=("$dir/rtl/$f")
  done
  if ! verilator --binary --timing -Wno-fatal --top-module atu_tb -I"$dir/rtl" \
      "${sources[@]}" tb/asap7_cells.sv tb/atu_tb.sv \
      --Mdir "$dir/obj" -j "$JOBS" -MAKEFLAGS OPT_FAST=-O0 > "$dir/build.log" 2>&1; then
    summary+=("$n partitions: build failed, see $dir/build.log  FAIL")
    failed=1
    continue
  fi

  for args in "${RUNS[@]}"; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    log="$dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/Vatu_tb" $args +period_ns=$PERIOD +verilator+quiet > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own closing lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result=pass
    else
      result=FAIL
      failed=1
    fi
    line=$(printf "%s partitions: %-22s %5.2f s  %s" "$n" "$name" "$seconds" "$result")
    summary+=("$line")
    grep -E "^NOTE (out-of-range|scan groups)|^SUMMARY|BENCH FAIL" "$log" | head -n 4 | sed 's/^/    /' > "$dir/$name.notes"
  done
done

echo "sim_sizes summary"
for line in "${summary[@]}"; do
  echo "$line"
done
for n in $SIZES; do
  for notes in build/sim_sizes/"$n"/*.notes; do
    [ -f "$notes" ] && cat "$notes"
  done
done
if [ $failed -ne 0 ]; then
  echo "sim_sizes: FAIL"
  exit 1
fi
echo "sim_sizes: PASS"
