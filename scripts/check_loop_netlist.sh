#!/usr/bin/env bash
# ============================================================================
# check_loop_netlist.sh  Workload run of the bench on the netlists
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
check_name="loop on netlist"
source scripts/sim_common.sh

core_netlist=$1
slice_netlist=$2
cells=$3
work=$4
limit=${LOOP_LIMIT:-16}

need_file "$core_netlist" "the sf_core netlist"
need_file "$slice_netlist" "the sf_slice netlist"
need_file "$cells" "the cell models"
mkdir -p "$work"

# The bench files as sign-off lists them, with the package in front and the
# netlists in place of the RTL
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sf_core.json"))["bench"]["files"]))') \
  || fail "cannot read the bench files from designs/sf_core.json"
sources=(rtl/sf_pkg.sv "$core_netlist" "$slice_netlist" "$cells" tb/sf_icg_cell_model.sv tb/sf_icg_x4_cell_model.sv $bench_files)

started=$(date +%s)
if ! build_is_current "$work/build.key" "$(verilator --version)" "${sources[@]}"; then
  rm -rf "$work/obj" "$work/build.key"
  timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module sf_core_tb \
    --Mdir "$work/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "the bench did not build on the netlists, see $work/build.log"
  accept_build "$work/build.key"
  echo "built in $(seconds_since "$started") s"
fi

# Workload run from random flop and memory contents
started=$(date +%s)
timeout 1800 "$work/obj/bench" +test=workload +period_ns=1.0 +verilator+rand+reset+2 +verilator+seed+3 \
  > "$work/workload.log" 2>&1
status=$?
grep '^FIGURE ' "$work/workload.log"
echo "simulated in $(seconds_since "$started") s"
[ $status -eq 0 ] || fail "the workload run stopped with status $status, see $work/workload.log"

python3 scripts/loop_figure.py "$work/workload.log" "$limit"
