#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh  Four-state control outputs after reset, Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
check_name="four-state"
source scripts/sim_common.sh

core_netlist=$1
slice_netlist=$2
cells=$3
work=$4

need_file "$core_netlist" "the sf_core netlist"
need_file "$slice_netlist" "the sf_slice netlist"
need_file "$cells" "the cell models"
mkdir -p "$work"

sources=(tb/sf_four_state_tb.sv "$core_netlist" "$slice_netlist" "$cells" tb/sf_icg_cell_model.sv tb/sf_icg_x4_cell_model.sv
         tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv)

started=$(date +%s)
if ! build_is_current "$work/build.key" "$(iverilog -V 2>&1 | head -1)" "${sources[@]}"; then
  rm -f "$work/four_state.vvp" "$work/build.key"
  timeout 3600 iverilog -g2012 -s sf_four_state_tb -o "$work/four_state.vvp" "${sources[@]}" \
    > "$work/build.log" 2>&1 \
    || fail "the simulation did not build, see $work/build.log"
  accept_build "$work/build.key"
  echo "built in $(seconds_since "$started") s"
fi

started=$(date +%s)
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep '^unknown ' "$work/run.log"
echo "simulated in $(seconds_since "$started") s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/run.log"

verdict=$(grep '^PASS four-state: \|^FAIL four-state: ' "$work/run.log")
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $work/run.log"
echo "$verdict"
[[ $verdict == PASS* ]]
