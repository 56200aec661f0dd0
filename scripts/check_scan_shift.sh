#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh  Shift simulation through every scan chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
check_name="scan shift"
source scripts/sim_common.sh

core_netlist=$1
slice_netlist=$2
cells=$3
work=$4
limit=2500

need_file "$core_netlist" "the sf_core netlist"
need_file "$slice_netlist" "the sf_slice netlist"
need_file "$cells" "the cell models"
mkdir -p "$work"
models=("$cells" tb/sf_icg_cell_model.sv tb/sf_icg_x4_cell_model.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv)

# Chains traced in the netlists
rm -f "$work/chains.txt"
timeout 600 python3 scripts/scan_chains.py --core "$core_netlist" --slice "$slice_netlist" \
  --models "${models[@]}" --table "$work/chains.txt" --limit "$limit" > "$work/chains.log" 2>&1
traced=$?
cat "$work/chains.log"
[ -s "$work/chains.txt" ] || fail "$(tail -1 "$work/chains.log")"

# Simulation build
sources=(tb/sf_scan_shift_tb.sv "$core_netlist" "$slice_netlist" "${models[@]}")
started=$(date +%s)
if ! build_is_current "$work/build.key" "$(verilator --version)" "${sources[@]}"; then
  rm -rf "$work/obj" "$work/build.key"
  timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module sf_scan_shift_tb \
    --Mdir "$work/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "the simulation did not build, see $work/build.log"
  accept_build "$work/build.key"
  echo "built in $(seconds_since "$started") s"
fi

# Shift with random flop contents at the start
started=$(date +%s)
timeout 900 "$work/obj/scan_shift" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/run.log" 2>&1
status=$?
sed -n '/^chain /,/^shifted\|^mismatch/p' "$work/run.log"
echo "simulated in $(seconds_since "$started") s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/run.log"

shifted=$(grep '^shifted: ' "$work/run.log")
mismatch=$(grep '^mismatch: ' "$work/run.log")
if [ -z "$shifted" ] && [ -z "$mismatch" ]; then
  fail "the simulation gave no result, see $work/run.log"
fi
if [ $traced -ne 0 ] || [ -n "$mismatch" ]; then
  reasons=$(grep -h '^broken: \|^mismatch: ' "$work/chains.log" "$work/run.log" | awk '{ printf "%s%s", (NR > 1 ? "; " : ""), $0 }')
  fail "$reasons"
fi
echo "PASS scan shift: ${shifted#shifted: } (limit $limit)"
