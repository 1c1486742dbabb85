#!/usr/bin/env bash
# Four-state reset run of atu_top in Icarus Verilog, on the RTL or on the netlists
set -euo pipefail

usage() {
  cat <<EOF
usage: $0 rtl [--mutate RTL_FILE SED_SCRIPT] [--out DIR]
       $0 netlist [--top-netlist FILE | --top-rtl] [--part-netlist FILE] [--out DIR]
EOF
  exit 2
}

fail() {
  echo "xprop_run: $*" >&2
  echo "XPROP FAIL"
  exit 1
}

cd "$(dirname "$0")/.."
root=$(pwd)

[ $# -ge 1 ] || usage
mode=$1
shift
case $mode in
  rtl|netlist) ;;
  *) usage ;;
esac

out=build/xprop/$mode
mutate_file=
mutate_script=
top_netlist=build/atu_top/final/atu_top.v
part_netlist=build/atu_part/final/atu_part.v
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --mutate) mutate_file=$2; mutate_script=$3; shift 3 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-rtl) top_netlist=rtl; shift ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    *) usage ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

case $out in
  build/xprop/*) ;;
  *) fail "the output folder must be under build/xprop" ;;
esac
rm -rf "$out"
mkdir -p "$out"
echo "xprop_run: $mode run in $out"

# RTL files in the top's order, with one of them mutated for a bad case
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -n "$mutate_file" ]; then
  [ -f "$mutate_file" ] && [ -f "$mutate_script" ] || fail "mutation input missing: $mutate_file $mutate_script"
  mkdir -p "$out/mutant"
  mutant=$out/mutant/$(basename "$mutate_file")
  sed -f "$mutate_script" "$mutate_file" > "$mutant"
  if cmp -s "$mutate_file" "$mutant"; then
    fail "$mutate_script changes nothing in $mutate_file"
  fi
  echo "xprop_run: $mutate_file mutated by $mutate_script:"
  diff "$mutate_file" "$mutant" || true
  rtl_files=$(echo " $rtl_files " | sed "s# $mutate_file # $mutant #")
fi

# Icarus 13 cannot compile the RTL as written: it rejects writes with a
# variable index into two-dimensional packed arrays (atu_req) and binds the
# package constant TOP_NODE to the top node's node_id as 4'b000z. So Yosys
# elaborates the RTL (read_slang, flat, word level) and Icarus simulates that.
# Yosys turns each if and ?: into a mux, which passes X from an unknown select
# where Icarus's if would pick the else branch, so this run is less optimistic
# than simulating the source. Case statements become casez functions and
# remain optimistic on an unknown select.
elaborate_top() {
  local target=$1
  shift
  local files=""
  for file in $rtl_files; do
    files="$files $root/$file"
  done
  yosys -l "$out/yosys_elab.log" -q -p "
    read_verilog -sv -lib $root/tb/asap7_cells.sv $root/rtl/fakeregfile_128x64.sv
    read_slang -j 1 --top atu_top $* $files
    hierarchy -check -top atu_top
    write_verilog -noattr $target" > /dev/null || fail "RTL elaboration failed, see $out/yosys_elab.log"
}

sim_files=()
defines=()
if [ "$mode" = rtl ]; then
  elaborate_top "$out/atu_top_rtl.v"
  sim_files=("$out/atu_top_rtl.v")
  defines=(-DXPROP_RTL)
else
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  [ -f "$part_netlist" ] || fail "partition netlist $part_netlist is missing"
  if [ "$top_netlist" = rtl ]; then
    echo "xprop_run: top from the RTL, partitions from $part_netlist"
    elaborate_top "$out/atu_top_rtl.v" --blackboxed-module atu_part
    sim_files=("$out/atu_top_rtl.v")
  else
    [ -f "$top_netlist" ] || fail "top netlist $top_netlist is missing"
    sim_files=("$top_netlist")
  fi
  sim_files+=("$part_netlist")

  # kit cell models from Liberty
  # read_liberty makes no model of a cell described by a statetable, which
  # leaves out every ICG; those come from tb/asap7_cells.sv, as do the AO22
  # and inverter of the clock muxes, so Yosys's copies are dropped. The gate
  # models are pessimistic where an X reconverges (a mux built of AND-OR
  # gates with both data inputs at 1 and an unknown select gives X), so an
  # X on a netlist should be traced before the design is blamed.
  kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  libs=""
  for vt in LVT SLVT; do
    libs="$libs $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  for lib in $libs; do
    [ -f "$lib" ] || fail "Liberty file $lib is missing"
  done
  cells=build/xprop/cells/asap7_cells_liberty.v
  if [ ! -s "$cells" ] || [ "$cells" -ot "$0" ]; then
    mkdir -p "$(dirname "$cells")"
    reads=""
    for lib in $libs; do
      reads="$reads read_liberty -ignore_miss_func $lib;"
    done
    own=$(grep -oE '^module [A-Za-z0-9_]+' tb/asap7_cells.sv | awk '{print $2}' | tr '\n' ' ')
    yosys -l "$(dirname "$cells")/yosys.log" -q -p "$reads delete $own; write_verilog -noattr $cells.new" > /dev/null 2>&1 \
      || fail "Liberty to Verilog failed, see $(dirname "$cells")/yosys.log"
    {
      echo "// Generated by scripts/xprop_run.sh from the ASAP7 Liberty files by Yosys read_liberty; do not edit"
      cat "$cells.new"
    } > "$cells"
    rm -f "$cells.new"
  fi

  # cells the netlists use that have no model yet
  # Other ICG sizes and flavours behave as ICGx1, and a cell whose every
  # instance has no connection (taps, fillers, decaps) gets an empty module.
  extra=$out/extra_cells.v
  echo "// Generated by scripts/xprop_run.sh for the cells that have no other model; do not edit" > "$extra"
  defined=$(cat "$cells" tb/asap7_cells.sv rtl/fakeregfile_128x64.sv "${sim_files[@]}" \
    | grep -oE '^\s*module\s+[A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
  used=$(cat "${sim_files[@]}" | grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?[^ ]+\s*\(' \
    | awk '{print $1}' | grep -vxE 'module|input|output|inout|wire|reg|assign|always|initial|function|task|if|case|casez' | sort -u)
  for cell in $(comm -23 <(echo "$used") <(echo "$defined")); do
    instances=$(cat "${sim_files[@]}" | grep -cE "^\s*$cell\s+\S+\s*\(" || true)
    unconnected=$(cat "${sim_files[@]}" | grep -cE "^\s*$cell\s+\S+\s*\(\s*\)\s*;" || true)
    if [[ $cell == ICG* ]]; then
      cat >> "$extra" <<EOF
module $cell (input ENA, input SE, input CLK, output GCLK);
  ICGx1_ASAP7_75t_L u_icg (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));
endmodule
EOF
    elif [ "$instances" -gt 0 ] && [ "$instances" = "$unconnected" ]; then
      echo "module $cell; endmodule" >> "$extra"
    else
      fail "no simulation model for cell $cell ($instances instances)"
    fi
  done
  echo "xprop_run: $(grep -c '^module' "$extra") cells modelled as ICGx1 or empty"
  sim_files+=("$cells" "$extra")
fi

# build and run
sim_files+=(rtl/fakeregfile_128x64.sv tb/asap7_cells.sv tb/xprop_tb.sv)
iverilog -g2012 "${defines[@]}" -s xprop_tb -o "$out/xprop.vvp" rtl/atu_pkg.sv "${sim_files[@]}" \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; fail "Icarus build failed, see $out/iverilog.log"; }

status=0
timeout 3600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(FIGURE|XPROP ERROR|node )' "$out/sim.log" || true
if [ $status -ne 0 ] || ! grep -qx 'XPROP PASS' "$out/sim.log"; then
  grep -vE '^(FIGURE|XPROP ERROR|node )' "$out/sim.log" | tail -3
  fail "$mode run failed (vvp exit $status), see $out/sim.log"
fi
echo "XPROP PASS"
