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

![routed top, run 15: cells and the overflowing routing cells of its global route](runs/15_top_grt.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

**The design is not signed off.** Both levels have a routed database and a
GDS, and both are dirty. The slice (runs 11 and 13) overflows its global
route by 61,012 over its SRAM end groups and kept 58,455 router violations
after two detailed iterations. The top was taken through a second pass (run
15): its global router had blocked M7 over the slices, which is now freed,
but its placement still overflows by 48,263 at the west end of the slices,
its tree spreads over 200 ps and leaves hold unrepaired, and its detailed
route kept 13,004 violations after two iterations, 4,040 of them on M8, where
the route step let signal wires onto the supply layer (the flow has been
changed since; the top has not been rerouted with it). `signoff` ran whole on
both routed levels (runs 14 and 16); the whole run of the top was killed for
memory before it finished, and its remaining checks were run on their own.
Every miss is listed in `signoff/pending`.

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
| Fabric clock, top at global route | 1.0 GHz | -684.6 ps setup, -619.8 ps hold, no repair | run 15 |
| Fabric clock, top, extracted | 1.0 GHz at SS, hold at FF | setup -650.6 ps, hold -589.5 ps at SS and -423.0 ps at FF | run 16 (signoff) |
| Flat timing over both levels, extracted | met at SS and FF, func and shift | func: setup -650.6 ps, hold -589.5 ps (SS); shift: setup +1,274 ps, hold -589.5 ps (SS) | run 16, `make flat-timing` |
| Top clock tree, hold | met | not repaired: repair stopped at the buffer limit with -453 ps left after 11,746 buffers | run 15 |
| Top registers' clock arrival | within 20 ps of the slices' registers (section 12) | 708 to 919 ps ungated, up to 1,161 ps gated | run 15, `make report-clock-arrivals` |
| Slice routing | no overflow, no violation | 61,012 overflow; 58,455 router violations, 6,646 DRC markers and 263 LVS shorts after two iterations | runs 13, 14 |
| Top routing | no overflow, no violation | 48,263 overflow; 13,004 router violations after two iterations, 4,040 of them on M8 | run 15 |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles on RTL; 14 on the final netlists | bench; `make check-loop-netlist`, run 16 |
| Offered load at 40 % | at least 39.5 % | 40.00 % | bench, test=workload |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) | bench, test=workload |
| Order per input, output and priority | kept | kept in all ten runs | bench |
| Coverage, lines and branches | at least 90 % | 100 % at both levels (one exclusion at the top) | signoff in CI |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff, commit 5c5c041 |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff, commit 5c5c041 |
| SLVT share | at most 28 % of cells | 8.4 % slice, 13.1 % top, 9.4 % core (routed) | `make check-phys`, run 15 |
| North band, routed | at most 55 % | 49.9 %, without hold repair (66.1 % with the hold buffers of run 12) | `make check-phys`, run 15 |
| Channel width at the top | at most 10 um | 4.32 um | `make check-phys` |
| Slice clock insertion and skew | budgets of section 12 | 371 ps mean arrival; port registers 63.7 ps from the mean (limit 50 ps) | run 14 (signoff) |
| Slice power in the workload | none | 86.6 mW, 54.8 mW of it in the SRAMs | run 14 (signoff) |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % slice) | slice 0.547 % VSS, 0.520 % VDD; top 38.13 % VSS, 37.95 % VDD at its worst point, 3.3 % and 4.1 % on average | runs 14, 16 (signoff) |
| Clock levels, extracted | budgets of section 12 | slice insertion 431 ps, skew 99.5 ps; top registers 735 to 1,273 ps, mean 138 ps after the slices' | run 16, `make check-clock-levels` |
| Scan shift through all 21 chains | every chain | passes on the final netlists, longest chain 2,389 flops | `make check-scan-shift`, run 16 |
| Control outputs known after reset | no unknown | none unknown on the final netlists (88 outputs, 69 cycles) | `make check-four-state`, run 16 |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 38,052 and 48,605 after synthesis | run 11, run 15 |

The figures are those of the runs recorded up to this commit. The routed
slice and its whole sign-off runs used the flow of commit 0ef1049 and the
RTL of commit 5c5c041. The routed top of run 15 used the flow and RTL of
commit dc00f38. Run 16 judged that database: the whole sign-off run with the
configuration of commit dc00f38, and the checks it left unfinished, flat
timing and the netlist checks with those of this commit.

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
- Both levels routed to a database and a GDS (runs 13 and 15), dirty.

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Slice congestion over the SRAM groups: 61,012 overflow at global route
  and 58,455 router violations. The horizontal overflow lies where only M6
  passes over the SRAMs (runs 13 and 15). A group in each quarter cut the
  overflow of the placed slice by 29 % (run 18) and is now in the flow, but
  four SRAMs are still crossed by more nets than there are tracks.
- Top placement and routing: 48,263 global overflow, most of it over the west
  ends of the lower two slices, where the west end's logic reaches east over
  the slices, and 12,238 violations in sign-off's routing check (run 16).
- Top routing on M8: the route of run 15 has 8,086 um of signal wire on M8
  (13,283 wires and vias off M7 over the slices in the bus plan check). The
  flow now hands the detailed router M2-M7, but the top has not been routed
  again.
- Top clock tree: the registers spread from 735 to 1,273 ps against 657 to
  765 ps in the slices; the schedule table's gate drives its registers with
  no tree below it (1.25 ns of clock slew); hold repair ran out of buffers,
  and hold is not repaired in the routed top (-589.5 ps). A tree below every
  gate made it worse (run 15).
- Top setup: -650.6 ps from `lock_limit` to `timer_expire` across the strip.
- Top IR drop: 38 % at its worst point in `u_slice2` (run 16). Run 17 found
  the cause in the slice's abstract, whose supply pins were single 642 um
  shapes, and in the 1.6 um M9 straps; the flow now writes the pins in pieces
  and builds 8.0 um M9 straps, which gave 2.62 % in a replica of the analysis.
  The top has not been signed off with them yet.
- The top's whole sign-off run was killed for memory twice (runs 16, 17); its
  remaining checks ran with `--only`. The top's drc has not been judged. Its
  lvs cannot run on this machine: alone, it was killed at 49 GB (run 17). It
  stays open as a `tool:` row, and the project's pin trace
  (`make check-trace`) stands in for it.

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
