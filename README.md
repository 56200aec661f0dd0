# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![routed slice, run 19: cells, SRAMs and the overflowing routing cells of its global route](runs/19_slice_routed.png)

![routed top, run 19: cells, slices and the overflowing routing cells of its global route](runs/19_top_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

**The design is not signed off.** Both levels have a routed database and a
GDS, built again from synthesis in run 19, and both are dirty. The slice,
now with an SRAM group in each quarter, overflows its global route by 44,992
over its six inner SRAMs and kept 54,161 router violations after two
detailed iterations. The top, with a tree of smaller leaf clusters and split
clock gates, overflows by 18,003 over the middle slices and kept 3,907
router violations, none on M8; its setup misses by 127.5 ps and its hold,
which is not repaired after the tree, by 267.1 ps. `signoff` ran whole on
the slice (run 19). On the top a whole run has been killed for memory twice
(runs 16, 17), so in run 19 it ran as two runs: every group but the decks,
and drc alone. The top's lvs cannot run on this machine (run 17); the
project's pin trace stands in for it. Every miss is listed in
`signoff/pending`.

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
| Fabric clock, slice, extracted | 1.0 GHz at SS, hold at FF | setup -214.0 ps, hold -13.3 ps at FF | run 19 (signoff) |
| Fabric clock, slice at global route | 1.0 GHz | -148.0 ps setup, -9.9 ps hold | run 19 |
| Fabric clock, top at global route | 1.0 GHz | -160.5 ps setup, -285.1 ps hold, no repair | run 19 |
| Fabric clock, top, extracted | 1.0 GHz at SS, hold at FF | setup -127.5 ps, hold -267.1 ps at SS and -220.0 ps at FF | run 19 (signoff) |
| Flat timing over both levels, extracted | met at SS and FF, func and shift | func: setup -246.1 ps (`u_schedule.sched` into `u_slice0`), hold -333.7 ps at SS, -255.7 ps at FF; shift: setup +1,353.6 ps, hold -333.7 ps at SS | run 19, `make flat-timing` |
| Top clock tree, hold | met | not repaired after the tree; repair ran out of buffers in run 15 | run 19 |
| Top registers' clock arrival | within 20 ps of the slices' registers (section 12) | 730 to 895 ps ungated, up to 926 ps gated, after the tree's repair | run 19, `make report-clock-arrivals` |
| Slice routing | no overflow, no violation | 44,992 overflow; 54,161 router violations, 2,536 DRC markers and 304 LVS shorts after two iterations | run 19 |
| Top routing | no overflow, no violation | 18,003 overflow; 3,907 router violations after two iterations, 2,918 in the sign-off's routing check, none on M8; 5,096 DRC markers | run 19 |
| Top connectivity (stand-in for the top's lvs) | no open, no short | 492,894 pins of 58,044 nets: no open, 120 shorts joining 384 nets, no pin without metal | run 19, `make check-trace` |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles on RTL; 14 on the final netlists | bench; `make check-loop-netlist`, run 19 |
| Offered load at 40 % | at least 39.5 % | 40.00 % | bench, test=workload |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) | bench, test=workload |
| Order per input, output and priority | kept | kept in all ten runs | bench |
| Coverage, lines and branches | at least 90 % | 100 % at both levels (one exclusion at the top) | signoff in CI |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff, commit 5c5c041 |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff, commit 5c5c041 |
| SLVT share | at most 28 % of cells | 8.1 % slice, 11.6 % top, 8.9 % core (routed) | `make check-phys`, run 19 |
| Top bands, routed | at most 55 % | north band 53.4 %, south band 29.5 %, without hold repair (the channels, which the limit does not cover, 48.7 to 55.6 %) | `make check-phys`, run 19 |
| Channel width at the top | at most 10 um | 4.32 um | `make check-phys`, run 19 |
| Slice clock insertion and skew | budgets of section 12 | 401 ps mean arrival; port registers 57.1 ps from the mean (limit 50 ps) | run 19 (signoff) |
| Slice power in the workload | none | 85.7 mW, 54.8 mW of it in the SRAMs | run 19 (signoff) |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % slice) | slice 0.83 % VSS, 0.66 % VDD; top 1.84 % VSS, 1.66 % VDD at the worst point; both levels added, 2.97 % VSS and 2.57 % VDD of 0.63 V | run 19 (signoff), `make check-ir-sum` |
| Clock levels, extracted | budgets of section 12 | slice insertion 454.6 ps, skew 102.9 ps; slice clock pins within 7.6 ps; top registers 779 to 1,004 ps, mean 101.7 ps after the slices' | run 19, `make check-clock-levels` |
| Scan shift through all 21 chains | every chain | passes on the final netlists, longest chain 2,389 flops | `make check-scan-shift`, run 19 |
| Control outputs known after reset | no unknown | none unknown on the final netlists (88 outputs, 69 cycles) | `make check-four-state`, run 19 |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 38,052 and 48,605 after synthesis | run 11, run 15 |

The figures are those of run 19. Both levels were built from synthesis with
the flow of commit 71af271 and the RTL of commit dc00f38 (unchanged since);
the sign-off runs, flat timing and the project's own checks ran on those
databases with the configuration and scripts of this commit.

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
- Scan outputs of the core gated with `scan_en`, so that they are 0 in mode
  func (run 15).
- Both levels routed to a database and a GDS from a clean build (run 19),
  dirty.
- The top's static IR drop within its 2.5 % share: 1.84 % on VSS and 1.66 %
  on VDD (run 19), after the slice's supply pins were written in pieces and
  the M9 straps widened to 8.0 um (run 17). Both levels together drop
  2.97 % on VSS and 2.57 % on VDD, within 3 % (`make check-ir-sum`).
- No signal wire on M8 in the routed top (run 19).
- Scan shift through all 21 chains, no unknown control output after reset,
  and the loop of 14 cycles, all on the final netlists (run 19).

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Slice congestion over the SRAM groups: 44,992 overflow at global route and
  54,161 router violations after two iterations (run 19), against 61,012 and
  58,455 with the groups at the ends (run 13). Only M6 passes over the
  SRAMs, and four of them are still crossed by more nets than there are
  tracks (run 18); the band is short of horizontal capacity (review R5).
- Slice timing and power: setup -214.0 ps at SS, hold -13.3 ps at FF, port
  registers 57.1 ps from the mean clock arrival, 573 pins over the slew
  limit, and an IR drop of 0.83 % against the slice's 0.5 % share (run 19);
  the drops of both levels add up to 2.97 % and stay within the 3 %.
- Top routing: 18,003 global overflow, vertical over `u_slice1` and
  `u_slice2` on M7, and 3,907 router violations after two iterations
  (run 19), 2,918 of them in the sign-off's routing check; 1,037 top wire
  and via shapes lie over the slices on layers other than M7.
- Top clock tree: after the tree the top's registers arrive 779 to 1,004 ps
  after the clock edge, 101.7 ps after the mean of the slices' registers
  (budget 20 ps), and hold is not repaired: -267.1 ps at SS in the top alone,
  -333.7 ps flat (run 19). Repair ran out of buffers when the tree spread
  more (run 15).
- Top setup: -127.5 ps at SS in the top alone, -246.1 ps flat from the
  schedule registers into `u_slice0` (run 19).
- The top's whole sign-off run was killed for memory twice (runs 16, 17);
  in run 19 it ran as two runs, every group but the decks, and drc alone,
  which found 5,096 markers beside the stock classes on 194 of 966 windows,
  many where the top's wires reach the slices' west pins. A second run
  without the decks, with `--record`, wrote the top's figures to
  `runs/signoff.csv` and failed only on the pending row it made stale.
  The top's lvs cannot run on this machine: alone, it was killed at 49 GB
  (run 17). It stays open as a `tool:` row, and the project's pin trace
  (`make check-trace`) stands in for it: 120 shorts joining 384 nets in the
  routed top (run 19).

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
| `make own-checks` | floorplan, scan shift, four-state, loop on the netlists, SLVT, utilization, channels, bus plan, IR sum, flat timing, clock levels and the top's pin trace |
| `make check-trace` | the pin trace of a routed level (`TRACE_LEVEL`, default `sf_core`), which stands in for the top's lvs |
| `make power-sources` | writes the M9 feed points of the top (`signoff/sf_core_sources.toml`) |
| `make report-clock-arrivals` | clock arrival at the top's registers after its tree, ungated, gated and dispatch registers apart (`ARRIVAL_DB` selects the database) |

`.ci/run` installs what CI needs and calls `make ci`. Build outputs go to
`build/`, which is never committed; a stage is rebuilt when the content of
its inputs changes.
