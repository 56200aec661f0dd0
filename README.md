# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![placed top, run 10](runs/10_top_placed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

**The design is not signed off.** The trial netlist is placed at both levels;
clock trees, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

The targets below come from the requirements and the sign-off limits. Every
figure names the run that made it; run records are in `runs/` and the run
table is `runs/runs.csv`. Timing figures are at the slow corner (SS, 0.63 V,
100 C) with scan flops, 5 % derate, 30 ps setup uncertainty and ideal clocks,
and rest on the typical-only SRAM views, so they are estimates until the
clock trees and extracted parasitics exist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock, slice placed | 1.0 GHz, slack >= -0.050 ns at this stage | +0.000 ns after repair; -0.279 ns at global route | runs 07 |
| Fabric clock, top placed | 1.0 GHz, slack >= -0.050 ns at this stage | -0.243 ns before repair (not met) | run 10 |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles (RTL, LOOP register) | bench, test=workload |
| Offered load at 40 % | at least 39.5 % | 40.00 % | bench, test=workload |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) | bench, test=workload |
| Order per input, output and priority | kept | kept in all ten runs | bench |
| SLVT share | at most 28 % of cells | 8.9 % slice, 10.8 % top | runs 07, 10 |
| Starting utilization of the slice | 48 % | 48.0 % | run 03 |
| Strip aspect | 5:1 | 681.7 x 136.1 um, 5.0 | run 08 |
| Channel width at the top | at most 10 um | 4.32 um | run 08 |
| Top bands before the tree | about 50 % | north 44.7 %, south 26.7 % | run 08 |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 31,609 and 47,783 after synthesis | runs 02, 02a, rtl fix of run 07 |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff in CI, commit 2e2e80e |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff in CI, commit 2e2e80e |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % slice) | not run | |
| Setup and hold, both modes, extracted | met at every corner | not run (no routed layout) | |

The figures are those of the runs recorded up to commit 2e2e80e.

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), with the second
  review's five cases (S1 to S5) settled and covered.
- RTL of both levels at full size: 16 ports, four slices, 34 SRAM macros,
  queue depth 16 (the choice is recorded in `runs/02a_queue_depth.rst`).
- Reference model and the self-checking testbench with ten runs, all passing on
  the RTL; unit benches for R1 and R2; Murphi models of the packet rules and
  the slot pipeline (`make model`), whose four findings are fixed in the
  specification and have directed cases.
- Constraints by level and mode, sign-off configurations, slice port budgets.
- Flow through placement of both levels on the designed floorplan, with the
  floorplan check in CI.
- `make ci` passes from a clean clone with an empty HOME (19 min 46 s for
  commit 379f1c7, and again for commit 2e2e80e).

Open (each miss is listed in `signoff/pending` with its reason):
- Top placed timing misses the -0.050 ns target (-0.243 ns before repair,
  run 10). The worst paths start at a per-port register that synthesis merged
  into one for all sixteen ports; the fix is to keep the copies apart.
- Slice global route: -0.279 ns and 9,125 congested routing cells over the end
  groups (run 07). Outputs 0 to 3 and 12 to 15 have their pins above the SRAM
  groups, and `slot_start` and `sched` run 600 um to the far end in one cycle.
- Clock trees, routing, GDS, the whole `signoff run` at both levels, flat
  timing, IR drop, the scan shift simulation, the four-state simulation and
  coverage have not been run.
- Cell counts are well above the estimates at both levels (run 02a).

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, and, for `make model` only, Debian's
`rumur`. No other kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels (lock, design, bench, mutants), unit benches, the slice through global placement with its gate, the floorplan check and its bad input, the top's synthesis, and `signoff --early` at both levels |
| `make test` | unit benches of the slice (R1) and the egress merge (R2), and the top-level bench through `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make place-slice`, `make repair-slice` | slice through global placement, and through timing repair |
| `make place-core`, `make repair-core` | the same for the top, with the placed slice's views |
| `make check-floorplan`, `make check-floorplan-fails` | floorplan and scan check of the placed slice, and its rejection of `tests/cases/floorplan_damage.tcl` |
| `signoff run signoff/sf_core.toml` | the whole sign-off of a level (`sf_slice` first) |

`.ci/run` installs what CI needs and calls `make ci`. Build outputs go to
`build/`, which is never committed; a stage is rebuilt when the content of
its inputs changes.
