# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![routed slice of run 35: eight SRAMs under the north edge, the inner end to the east](runs/35_slice_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the buses across the slices in `doc/bus_plan.rst`,
the review findings in `doc/design_review.rst`, and the integration notes
in `doc/integration.rst`.

**The design is not signed off.** The slice of run 35 passes every
`signoff` check but two: hold misses by 0.2 ps at one endpoint at FF, and
10 pins are up to 9.4 ps over the slew limit at SS. It was signed off
before (runs 28 to 33b, `SIGNOFF PASS sf_slice`); run 35 widened its M5
straps over the SRAMs to meet its IR-drop share on the stated basis
(0.400 %, against 0.461 % in run 33b), and its ECO and swap stages have
not yet taken the last picoseconds of the new layout. The top is not
signed off either: sign-off judged it last in run 33, on a layout without
an ECO round, and failed it in slack (-608.3 ps setup, -277.8 ps hold),
port register skew, slew, routing and lvs. The top of run 35, built from
the mended RTL, routes globally with an overflow of 38 at -170.2 ps setup
and -89.6 ps hold. Every open item is listed in `signoff/pending`.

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
| Fabric clock, top | 1.0 GHz at SS, hold at FF | -170.2 ps setup and -89.6 ps hold at global route (run 35); -608.3 ps setup and -277.8 ps hold extracted, no ECO (run 33, `signoff`) |
| Flat timing over both levels | met at SS and FF, func and shift | func SS setup -182.5 ps, hold -153.8 ps, func FF hold -138.0 ps (`make flat-timing`, runs 28 and 29) |
| Routing, DRC, LVS | clean | slice clean (run 35, `signoff`); top 11 router markers, lvs with two shorts, drc only M4.W.3 at 3,605 places, a `tool:` row (run 33, `signoff`) |
| Static IR drop, slice | 3.15 mV | 2.8 mV on each rail, 0.44 % of 0.63 V (run 35, `signoff`) |
| Static IR drop, top | 15.75 mV | 12.7 mV on VSS and 11.1 mV on VDD, 2.01 % and 1.75 % of 0.63 V (run 33, `signoff --only ir`) |
| Static IR drop, sum | 3 % of 0.63 V | 15.5 mV on VSS, 2.46 %, by adding the two figures above; `make check-ir-sum` last ran on runs 28 and 29 (3.20 % on VSS) |
| Clock slew, port register skew | 60 ps at TT, 50 ps | slice 52.3 ps, port registers within 30.2, 20.9 and 15.8 ps of their mean at SS, TT and FF (run 35); top clock slew within its limit, port registers 198.9 ps from their mean (run 33) |
| Pin slew and capacitance | Liberty limits | slice 10 pins over the slew limit at SS, worst 329.4 ps against 320 ps (run 35); top 1,002 pins over the slew limit and 4 over their capacitance limit (run 33) |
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

The function figures (bench, coverage, mutants) come from `signoff run`
with the checks lock, design, bench, mutants and coverage on the RTL of
this commit, and for the slice from its whole sign-off run of run 35.
The slice of run 35 was built from synthesis with the flow of this commit
on 9 threads and judged by `signoff run signoff/sf_slice.toml --record
-j 3`. The top of run 35 was placed on 5 threads beside it and built from
its tree on 14 threads with the same flow. The top of run 33 was built
with the flow of commit 2115fd8 against the slice of run 33, finished by
hand without its ECO stage and judged by `signoff run signoff/sf_core.toml
--record -j 12`, with its IR drop from `signoff --only ir` after the feed
points were written again (commit b7653b1). The own checks on the final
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
- The top's equivalence and RTL checks, its drc apart from the `tool:`
  row and its clock slew in `signoff` (run 33), and its static IR drop
  within its share (`signoff --only ir`, run 33).
- Scan shift through all 21 chains, four-state outputs after reset, the
  loop on the final netlists and the pin trace of the top, on the final
  levels of runs 28 and 29 (`runs/29_own_checks.rst`).

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Slice slack and electrical (run 35): hold -0.2 ps at one endpoint whose
  path cells are already of the slowest flavor, and 10 pins over the slew
  limit at the loads of port registers, which the swap stage does not
  look at.
- Top global route overflow (38 in run 35, inside `u_slice2` near its
  inner end) and detailed route (11 markers in run 33, 5 of them M6 shapes
  at M4 pins of the slices' inner edges).
- Top timing: -170.2 ps setup and -89.6 ps hold at global route (run 35);
  extracted, -608.3 ps and -277.8 ps with no ECO round (run 33). The
  top's ECO stage runs no round (`SF_ECO_ROUNDS = none`), because the
  top misses by more than a round can repair.
- Top port register skew (198.9 ps), slew (1,002 pins) and lvs (two
  shorts), all from run 33.
- drc M4.W.3 at the top is a limit of sign-off (a `tool:` row): it draws
  the pins of black boxes only where the top's own netlist places them,
  not those of the SRAMs inside the slice GDS, so the slice's SRAM-pin via
  enclosures read as bare M4. `make check-nested-boxes` stands in: all
  3,605 markers of run 29 lie over the 32 slice SRAMs.
- IR sum: `make check-ir-sum` has not been run on runs 33 and 35; their
  figures add to 2.46 % of 0.63 V on VSS.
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
