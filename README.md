# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![routed top of run 35: two rows of two slices, the east ones mirrored, the schedule tables at the west end](runs/35_top_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the buses across the slices in `doc/bus_plan.rst`,
the review findings in `doc/design_review.rst`, and the integration notes
in `doc/integration.rst`.

**The design is not signed off.** The slice of run 35 passes every
`signoff` check but two, both listed (`SIGNOFF OPEN sf_slice`): hold
misses by 0.2 ps at one endpoint at FF, and 10 pins are up to 9.4 ps over
the slew limit at SS. It was signed off
before (runs 28 to 33b, `SIGNOFF PASS sf_slice`); run 35 widened its M5
straps over the SRAMs to meet its IR-drop share on the stated basis
(0.400 %, against 0.461 % in run 33b), and its ECO and swap stages have
not yet taken the last picoseconds of the new layout. The top is not
signed off either. Built from the mended RTL in run 35 and routed in
detail without an ECO round, it passes equivalence, RTL, lvs and its IR
drop in `signoff`, and misses setup by 187.8 ps and hold by 121.5 ps,
port register skew (73.9 ps against 50), slew (767 pins) and routing
(5 markers on M6). Its drc holds only the `tool:` row M4.W.3. Every open
item is listed in `signoff/pending`.

The floorplan is two rows of two slices, the east one of each row mirrored
(MY), with lanes between mirrored slices through their inner edges. The
RTL has been frozen since run 24j, apart from the slices' `scan_in` gates
moved into the top's RTL in run 30 and the two fixes of the AHB slave in
run 35 (a swap request now read back at once, an ERROR response finished
through reset).

## Targets and results

The targets below come from the requirements and the sign-off limits.
Every figure names the run that made it. Run records are in `runs/`, the
run table is `runs/runs.csv`, and the whole sign-off runs are in
`runs/signoff.csv`. Timing is at the slow corner (SS, 0.63 V, 100 C) with
scan flops, 5 % derate and 30 ps setup uncertainty, and rests on the
typical-only SRAM views, so every timing figure is an estimate.

The IR-drop shares are 2.5 % of 0.63 V for the top and 0.5 % for a slice
(15.75 mV and 3.15 mV). Sign-off judges a drop against the 0.70 V of the
typical corner, so its limits are 2.25 % and 0.45 %. Drops below are given
in mV and as a share of 0.63 V.

| Target | Limit | Result |
|---|---|---|
| Slice die area | at most 18,500 um2 | 320.976 x 57.6 um = 18,488 um2 (run 20) |
| Top die area | at most 96,000 um2 | 692.55 x 138.51 um = 95,925 um2 (run 21) |
| Slice SRAM cuts | at most 60 % of the tracks | worst 50.3 % at SRAM 2 (run 24h) |
| Slice global route | no overflow | none after the tree (run 35) |
| Top global route | no overflow | 38 after the tree, in two routing cells inside `u_slice2` near its inner end (run 35); none in runs 27 to 30 and 32 |
| Fabric clock, slice | 1.0 GHz at SS, hold at FF | +1.6 ps setup at SS, -0.2 ps hold at FF at one endpoint, extracted, after the ECO and swap stages (run 35, `signoff`) |
| Fabric clock, top | 1.0 GHz at SS, hold at FF | -187.8 ps setup at SS (197 endpoints), -120.4 ps hold at FF (1,476 endpoints), extracted, no ECO round (run 35, `signoff`); -170.2 and -89.6 ps at global route |
| Flat timing over both levels | met at SS and FF, func and shift | func SS setup -182.5 ps, hold -153.8 ps, func FF hold -138.0 ps (`make flat-timing`, runs 28 and 29) |
| Routing, DRC, LVS | clean | slice clean (run 35, `signoff`); top lvs clean, 5 router markers on M6, drc only M4.W.3 at 3,609 places over the slices' SRAMs, a `tool:` row (run 35, `signoff`, `make check-nested-boxes`) |
| Static IR drop, slice | 3.15 mV | 2.8 mV on each rail, 0.44 % of 0.63 V (run 35, `signoff`) |
| Static IR drop, top | 15.75 mV | 9.85 mV on VSS and 7.91 mV on VDD, 1.56 % and 1.26 % of 0.63 V (run 35, `signoff`) |
| Static IR drop, sum | 3 % of 0.63 V | 12.65 mV on VSS and 10.71 mV on VDD, 2.01 % and 1.70 % (run 35, `make check-ir-sum`) |
| Clock slew, port register skew | 60 ps at TT, 50 ps | slice 52.3 ps, port registers within 30.2, 20.9 and 15.8 ps of their mean at SS, TT and FF (run 35); top clock slew 39.3 ps, port registers 73.9 ps from their mean at SS, 109 of 2,492 over (run 35) |
| Pin slew and capacitance | Liberty limits | slice 10 pins over the slew limit at SS, worst 329.4 ps against 320 ps; top 767 pins over the slew limit at SS, worst 901 ps, and one over its capacitance limit (run 35) |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles on the RTL (bench, `test=workload`) and on the final netlists of runs 28 and 29 (`make check-loop-netlist`) |
| Offered load at 40 % | at least 39.5 % | 40.00 % (bench, `test=workload`) |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) |
| Order per input, output and priority | kept | kept in all twelve bench runs |
| Coverage, lines and branches | at least 90 % | 100 % at both levels (one exclusion at the top) |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 |
| SLVT share | at most 28 % of cells | 9.1 % in the placed slice (run 20j) |
| Top bands and row channel | at most 55 % | 53.8, 52.6 and 52.1 % at global placement; 60.7, 58.4 and 54.5 % after repair (run 23h) |
| Channel width at the top | at most 10 um | north band 6.606, row channel 8.448, south band 8.256, middle channel 9.624 um (run 21) |
| Lanes between mirrored slices (review R17) | swaps of two neighbouring tracks, no two outputs joined | 656 lane nets per row, each a swap of two neighbouring tracks (`make check-lanes`, placed top of run 26); not run on runs 33 and 35 |
| Scan shift through all 21 chains | every chain | 45,185 flops, longest 2,399, on the final netlists of runs 28 and 29 (`make check-scan-shift`) |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 39,637 per slice after synthesis (run 35) |

The function figures (bench, coverage, mutants) come from the whole sign-off
runs of both levels in run 35, on the RTL of this commit. Both levels of run
35 were built from synthesis with the RTL and flow of commit 612acff, which
later commits leave unchanged: the slice on 9 threads, the top's placement
on 5 beside it and the top from its tree on 14. The slice was judged by
`signoff run signoff/sf_slice.toml --record -j 3`, and again with `-j 12`
once its two misses were listed; the top by `signoff run
signoff/sf_core.toml --record -j 12`, after which `make check-ir-sum` and
`make check-nested-boxes` ran on the reports. The own checks on the final
levels of runs 28 and 29 ran with the scripts of commit 09e262d
(`runs/29_own_checks.rst`).

## Closed and open

Closed:
- Specification, interface, bus plan and review table (`doc/`) for the
  two-row floorplan.
- RTL of both levels at full size, the reference model and the
  self-checking testbench with twelve runs, all passing with mirrored
  slices and the loop at 14 cycles; three unit benches, among them the
  mirror bench (review R19); two Murphi models (`make model`).
- Coverage of 100 % of lines and branches and the mutant bars at both
  levels, in CI.
- Flow from RTL to GDS for both levels in `make`, with content-keyed
  stages, the ECO and swap stages on the routed database, and the hand-off
  views with a manifest (`make handoff`).
- The top floorplanned for the two rows: outline within its goal, slices
  in R0 and MY on the top's tracks, pins by column, fences by band and
  column, and every lane a swap of two neighbouring tracks.
- The project's own checks, each with a bad input that it rejects.
- The slice's static IR drop within its share on the stated basis
  (2.8 mV, run 35), and its routing, drc, lvs, clocks, equivalence and
  function checks in `signoff` (run 35).
- The top's equivalence, RTL and lvs checks, its drc apart from the
  `tool:` row, its clock slew and its static IR drop in `signoff`, and
  the IR sum of both levels (`make check-ir-sum`), on run 35.
- Scan shift through all 21 chains, four-state outputs after reset, the
  loop on the final netlists and the pin trace of the top, on the final
  levels of runs 28 and 29 (`runs/29_own_checks.rst`).

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Slice slack and electrical (run 35): hold -0.2 ps at one endpoint whose
  path cells are already of the slowest flavor, and 10 pins over the slew
  limit at the loads of port registers, which the swap stage does not
  look at.
- Top global route overflow (38 in run 35, inside `u_slice2` near its
  inner end) and detailed route (5 markers on M6, four at the slices'
  inner edges and one at the west edge of `u_slice0`).
- Top timing, extracted: -187.8 ps setup (the reset tree to the egress
  merge) and -120.4 ps hold at FF (the ingress inputs) in run 35. The
  top's ECO stage runs no round (`SF_ECO_ROUNDS = none`), because the top
  misses by more than a round can repair.
- Top port register skew (73.9 ps), slew (767 pins) and one capacitance
  pin (run 35). Sign-off fails the top's levels check because the slice's
  report said FAIL when the top was judged.
- drc M4.W.3 at the top is a limit of sign-off (a `tool:` row): it draws
  the pins of black boxes only where the top's own netlist places them,
  not those of the SRAMs inside the slice GDS, so the slice's SRAM-pin via
  enclosures read as bare M4. `make check-nested-boxes` stands in: all
  3,609 markers of run 35 lie over the 32 slice SRAMs.
- Flat timing, the clock levels (top insertion 994.2 ps against 750, port
  registers 127.3 ps against 30) and the bus plan check (13 of 17 items)
  fail on the final levels of runs 28 and 29 and have not been run since.
- Cell estimates and top band utilization after repair are listed in
  `signoff/pending`.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and, for
`make model` only, Debian's `rumur`. No other kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels (lock, design, bench, mutants, coverage), unit benches, the slice through global placement with the floorplan and placement checks and their bad inputs, the top's synthesis, and `signoff --early` at both levels |
| `make test` | unit benches of the slice (R1), the mirrored slice (R19) and the egress merge (R2), and the top-level bench through `signoff` |
| `make model` | the two Murphi models (outside CI) |
| `make layout` | both levels from a clean checkout to GDS, the slice first |
| `make signoff` | `make layout`, then `signoff run` on both levels (recorded in `runs/signoff.csv`) and `make own-checks` |
| `make final-slice`, `make final-core` | one level to GDS; `make cts-slice`, `grt-slice`, `route-slice`, `eco-slice` and the `-core` forms stop earlier. The ECO stage repairs timing on the routed database with extracted parasitics and routes the changed nets again |
| `make own-checks` | floorplan, scan shift, four-state, loop on the netlists, SLVT, utilization, channels, bus plan, IR sum, flat timing, clock levels and the top's pin trace |
| `make handoff` | both levels to GDS where out of date, then the hand-off views of each level in `build/handoff/` with `manifest.json`; `make handoff-fails` shows the manifest step refusing a copy with a view removed or emptied |
| `make check-nested-boxes` | the top's drc markers of rule M4.W.3 from the last sign-off run must all lie over the slices' SRAMs; `make check-nested-boxes-fails` adds one marker in the north band |
| `make check-scan-in-gate-fails` | the placement step's check that no slice `scan_in` pin hangs on its port, passing on a placed top and stopping once one pin is moved onto the port |
| `make check-trace` | the pin trace of a routed level (`TRACE_LEVEL`, default `sf_core`), which stands in for the top's lvs |
| `make check-floorplan`, `make check-floorplan-core` | the floorplan check on the globally placed slice or top; the `-fails` forms show it rejecting its bad inputs |
| `make check-lanes` | the lane check of the placed top (review R17); `make check-lanes-fails` shows it rejecting its bad input |
| `make power-sources` | writes the M9 feed points of the top (`signoff/sf_core_sources.toml`) |
| `make report-corridors` | routing demand against the tracks of the top's corridors at 5.4 um cuts, by kind of net (`CORRIDOR_DB` selects the database) |
| `make check-bus-plan` | the bus plan check of the routed slice and top; `make check-bus-plan-fails` shows it rejecting its planted faults |
| `make report-clock-arrivals` | clock arrival at the top's registers after its tree, ungated, gated and dispatch registers apart (`ARRIVAL_DB` selects the database) |

`.ci/run` installs what CI needs and calls `make ci`. Build outputs go to
`build/`, which is never committed; a stage is rebuilt when the content of
its inputs changes.
