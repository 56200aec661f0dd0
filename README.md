# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![routed slice, run 13](runs/13_slice_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

**The design is not signed off.** The first full pass took the slice
through clock tree, global and detailed routing and GDS, and the top through
its clock tree and global routing. The slice layout is dirty: its global
route overflows and detailed routing was stopped after two iterations with
violations left. The top has no detailed route, because its nets must cross
the slices on M7 alone and its global route overflowed by about 350,000
(run 13). `signoff` has run whole on both levels; every miss is listed in
`signoff/pending`. A second pass of the top (run 15) found that the global
router had blocked M7 over the slices, and freed it; its tree and global
route are recorded there, and its detailed route follows.

**RTL freeze.** The RTL is frozen from commit 5c5c041 on. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. One has been made since: `rtl/sf_queue_ctrl.sv` keeps the sixteen
`ing_ready` registers apart with `(* keep *)`, because the netlist of the
placed top showed them merged into one (run 15).

## Targets and results

The targets below come from the requirements and the sign-off limits. Every
figure names the run that made it; run records are in `runs/`, the run table
is `runs/runs.csv`, and the whole sign-off runs are in `runs/signoff.csv`.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, 5 % derate
and 30 ps setup uncertainty, and rests on the typical-only SRAM views, so
every timing figure is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock, slice, extracted | 1.0 GHz at SS, hold at FF | setup -129.3 ps, hold -16.1 ps | run 14 (signoff) |
| Fabric clock, slice at global route | 1.0 GHz | -26.7 ps setup, -13.6 ps hold | run 13 |
| Fabric clock, top at global route | 1.0 GHz | -517.6 ps setup, -217.0 ps hold, no repair | run 13 |
| Top clock tree, hold after repair | met | -143 ps (gated dispatch registers) | run 12 |
| Slice routing | no overflow, no violation | 61,012 overflow; 58,455 router violations, 6,646 DRC markers and 263 LVS shorts after two iterations | runs 13, 14 |
| Top routing | no overflow, no violation | about 350,000 overflow, no detailed route | run 13 |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles on RTL; 14 on the placed netlists | bench; `make check-loop-netlist` |
| Offered load at 40 % | at least 39.5 % | 40.00 % | bench, test=workload |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) | bench, test=workload |
| Order per input, output and priority | kept | kept in all ten runs | bench |
| Coverage, lines and branches | at least 90 % | 100 % at both levels (one exclusion at the top) | signoff in CI |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff, commit 5c5c041 |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff, commit 5c5c041 |
| SLVT share | at most 28 % of cells | 8.4 % slice, 8.7 % top, 8.5 % core (after the trees) | `make check-phys` |
| North band after the tree | at most 55 % | 66.1 % (hold buffers) | `make check-phys`, run 12 |
| Channel width at the top | at most 10 um | 4.32 um | `make check-phys` |
| Slice clock insertion and skew | budgets of section 12 | 371 ps mean arrival; port registers 63.7 ps from the mean (limit 50 ps) | run 14 (signoff) |
| Slice power in the workload | none | 86.6 mW, 54.8 mW of it in the SRAMs | run 14 (signoff) |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % slice) | 0.547 % VSS, 0.520 % VDD in the slice; top not run | run 14 (signoff) |
| Scan shift through all 21 chains | every chain | passes on the placed netlists, longest chain 2,383 flops | `make check-scan-shift` |
| Control outputs known after reset | no unknown | 15 `scan_out` bits unknown in mode func | `make check-four-state` |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 38,052 and 48,378 after synthesis | run 11, run 12 |

The figures are those of the runs recorded up to this commit. The routed
slice and the whole sign-off runs used the flow of commit 0ef1049 and the
RTL of commit 5c5c041. The netlist checks ran on the slice with its tree and
the placed top, not on routed netlists, and flat timing has run only on
placement estimates of earlier trees of both levels.

## Closed and open

Closed:
- Specification, interface and review table (`doc/`).
- RTL of both levels at full size, frozen; reference model and the
  self-checking testbench with ten runs; unit benches; two Murphi models
  (`make model`).
- Coverage of 100 % of lines and branches at both levels, in CI.
- Flow from RTL to GDS for both levels in `make`, with content-keyed stages:
  synthesis, scan, floorplan, power grid, placement, clock tree (SRAMs and
  clock gates hung on the register tree), global and detailed routing,
  finishing, GDS, and the slice views for the top from the placed, the
  clock-tree and the routed slice.
- The project's own checks for what `signoff` does not measure, each with a
  bad input that it rejects (`make own-checks`, `make own-checks-fail`).

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Slice congestion over the SRAM end groups: 61,012 overflow at global route
  and 58,455 router violations. The end-column pins and the write data
  cross the inner SRAMs on M6 alone.
- Top routing: the top's port logic drifts up to three columns from its slice
  pins, and every move along the strip must be made in the 4.32 um channels
  or the bands. The top has no detailed route, GDS or layout checks.
- Top clock tree: hold is not closed (-143 ps after repair); the ungated
  registers alone spread over 160 ps, and the gated registers have no tree
  below their gates.
- The north band reaches 66.1 % after hold repair.
- `scan_out` of 14 chains ends on a flop without reset.
- Flat timing with extracted parasitics, IR drop of the top and the loop on
  the final netlists wait for a routed top.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and, for
`make model` only, Debian's `rumur`. No other kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels (lock, design, bench, mutants, coverage), unit benches, the slice through global placement with the floorplan check and its bad input, the top's synthesis, and `signoff --early` at both levels |
| `make test` | unit benches of the slice (R1) and the egress merge (R2), and the top-level bench through `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make layout` | both levels from a clean checkout to GDS, the slice first |
| `make signoff` | `make layout`, then `signoff run` on both levels (recorded in `runs/signoff.csv`) and `make own-checks` |
| `make final-slice`, `make final-core` | one level to GDS; `make cts-slice`, `grt-slice`, `route-slice` and the `-core` forms stop earlier |
| `make own-checks` | floorplan, scan shift, four-state, loop on the netlists, SLVT, utilization, channels, bus plan, IR sum, flat timing and clock levels |
| `make power-sources` | writes the M9 feed points of the top (`signoff/sf_core_sources.toml`) |
| `make report-clock-arrivals` | clock arrival at the top's registers after its tree, ungated, gated and dispatch registers apart (`ARRIVAL_DB` selects the database) |

`.ci/run` installs what CI needs and calls `make ci`. Build outputs go to
`build/`, which is never committed; a stage is rebuilt when the content of
its inputs changes.
