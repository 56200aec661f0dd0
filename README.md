# Bochum-SF switch core

Bochum-SF is a 16-port self-routing cell switch core for one plane of a
fabric element chip, built in ASAP7 for a 1.0 GHz fabric clock at the slow
corner. Sixteen ingress links each deliver a 64-bit beat per cycle, a cell is
16 beats, and the core switches 1.024 Tb/s. Four identical bit-slice
partitions (`sf_slice`, 16 bits each) switch every cell through four stages of
4x4 switch elements and store it in eight 128x64 SRAMs. The top (`sf_core`)
holds the pin registers, the per-input queue control, the acknowledge compare,
the egress merge, the two 256x64 schedule tables and an AHB-Lite slave.

![routed slice of the two-row floorplan, run 26: eight SRAMs under the north edge, the inner end to the east](runs/26_slice_routed.png)

The design is described in `doc/specification.rst`, its ports and registers
in `doc/interface.rst`, the buses across the slices in `doc/bus_plan.rst`,
the review findings in `doc/design_review.rst`, and the integration notes in `doc/integration.rst`.

**The design is not signed off.** The slice is: `signoff` passes it in
every class (run 28, `SIGNOFF PASS sf_slice`), with +2.3 ps of setup at SS,
+2.1 ps of hold at FF, port registers within 48.3 ps of their mean and a
static IR drop of 0.462 %. The top is not: it routes globally without
overflow after its tree, and in detail to one short on M6 at a slice
edge, and `signoff` passes its lvs and its IR drop (2.41 % on VSS) but
fails it in timing (-174.3 ps setup, -153.8 ps hold, extracted, before
any ECO), clocks, slew, drc, and two equivalence checks (run 29). The floorplan is two rows of two slices, the
east one of each row mirrored (MY), with lanes between mirrored slices
through their inner edges. The top's global overflow of runs 24u to 26
(1,222 in run 26) came from the global router's model of M7, which it
halved over the slices for vias that cannot land there, not from a lack of
tracks in the corridors (run 27, specification section 11.4). Every open
item is listed in `signoff/pending`. The figures of run 19 below belong to
the stacked floorplan, which was given up, and are kept for comparison
only.

**RTL freeze.** The freeze of commit 5c5c041 ended with the RTL of the
two-row floorplan (commit 1df6eb4), whose reasons are runs 18 and 19 and the
review of the new plan. Run 22 changed the slice pins once more: the egress
pieces of the far outputs no longer pass through the mirror. The freeze
stood again once the slice routed globally without overflow (run 24j), and
the RTL has not changed since.

## Targets and results

The targets below come from the requirements and the sign-off limits. Every
figure names the run that made it; run records are in `runs/`, the run table
is `runs/runs.csv`, and the whole sign-off runs are in `runs/signoff.csv`.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, 5 % derate
and 30 ps setup uncertainty, and rests on the typical-only SRAM views, so
every timing figure is an estimate.

| Target | Limit | Two-row floorplan (current) | Stacked floorplan (run 19, superseded) |
|---|---|---|---|
| Slice die area | at most 18,500 um2 | 320.976 x 57.6 um = 18,488 um2 (run 20) | 642.384 x 26.208 um |
| Top die area | at most 96,000 um2 | 692.55 x 138.51 um = 95,925 um2 (run 21) | 681.696 x 136.08 um |
| Slice SRAM cuts | at most 60 % of the tracks | worst 50.3 % at SRAM 2 (run 24h) | not measured |
| Slice global route | no overflow | none after the tree, with no reserve on M6 and 0.15 on M4 and M5 (runs 24j, 25 and 26) | 44,992 |
| Top global route | no overflow | none after the tree and hold repair, with M7 counted at its full tracks over the slices (runs 27 and 28); 1,222 with the router's halved M7 (run 26) | 18,003 |
| Fabric clock, slice | 1.0 GHz at SS, hold at FF | +2.3 ps setup at SS, +2.1 ps hold at FF in func and shift, extracted, after the ECO and swap stages (run 28, `signoff`) | -214.0 ps setup, -13.3 ps hold at FF, extracted |
| Fabric clock, top | 1.0 GHz at SS, hold at FF | -174.3 ps setup at SS (190 endpoints) and -153.8 ps hold, extracted, no ECO (run 29, `signoff`): `ahb_hready` through hold buffers placed for later-clocked registers, and scan links across clock branches | -127.5 ps setup, -267.1 ps hold, extracted |
| Flat timing over both levels | met at SS and FF, func and shift | not run | -246.1 ps setup, -333.7 ps hold at SS in func |
| Slice and top routing, DRC, LVS | clean | slice clean in `signoff` (run 28); top: lvs clean, one M6 short at a slice edge, drc M4.W.3 at 3,605 places and M9.W.5 at 62 (its 8 um M9 straps) (run 29) | dirty (pending rows of run 19) |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % slice) | slice 0.461 % on VDD, 0.462 % on VSS (run 28); top 1.74 % on VDD, 2.41 % on VSS (run 29); sum 3.20 % of 0.63 V on VSS, over by 1.24 mV (`make check-ir-sum`) | slice 0.83 %, top 1.84 %, sum 2.97 % |
| Clock slew, port register skew, pin slew and capacitance | 60 ps at TT, 50 ps, Liberty limits | slice: clock slew 52.7 ps, port registers within 44.6, 46.9 and 48.3 ps at SS, TT and FF, no pin over its slew or capacitance limit (run 28); top: clock slew 158.6 ps, port registers 108.5 ps from the mean (159 of 2,496 over), 588 pins over the slew limit at SS (run 29) | slice clock slew 74 ps; top 253.6 ps |
| Loop from dispatch to next decision | at most 16 cycles | 14 cycles on RTL | 14 on the final netlists |
| Offered load at 40 % | at least 39.5 % | 40.00 % (bench, test=workload) | same RTL function |
| Accepted over offered | at least 0.99 | 1.003 (40.13 / 40.00) | 1.003 |
| Order per input, output and priority | kept | kept in all ten runs | kept |
| Coverage, lines and branches | at least 90 % | 100 % at both levels (one exclusion at the top) | 100 % |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Mutants caught, slice | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| SLVT share | at most 28 % of cells | 9.1 % in the placed slice (run 20j) | 8.9 % routed |
| Top bands and row channel | at most 55 % | 53.8, 52.6 and 52.1 % at global placement; 60.7, 58.4 and 54.5 % after repair (run 23h) | north band 53.4 % |
| Channel width at the top | at most 10 um | north band 6.606, row channel 8.448, south band 8.256, middle channel 9.624 um (run 21) | 4.32 um |
| Lanes between mirrored slices (review R17) | swaps of two neighbouring tracks, no two outputs joined | 1,008 lane nets per row, each a swap of two neighbouring tracks (`make check-lanes`, run 21, egress pieces still lanes); 832 per row with the slice of run 22, not yet checked at the top | no lanes |
| Scan shift through all 21 chains | every chain | not run on final netlists | passes, longest 2,389 flops |
| Cells per slice, at the top | estimates 20,500 and 19,000 | 39,856 per slice after synthesis (run 20) | 38,052 and 48,605 |

Function figures (bench, coverage, mutants) come from `signoff run` with the
checks lock, design, bench, mutants and coverage on the RTL of this commit,
which is that of commit 1df6eb4 with the far egress pieces leaving the
slice at the middle channel. The slice's layout figures of the current
column come from run 28 with the flow of commit 9eb5f2c: its global route,
detailed route and ECO were run in run 26 with the flow of commit 2b097dd
(10 threads up to routing, 12 for the ECO), and its swap stage, finishing
and views on 12 threads, judged by `signoff run signoff/sf_slice.toml
--record`. The top's come from runs 27 and 28, placed in run 26 on 4
threads and built from its tree on 12 against the views of the slice of
run 28; its detailed route of run 28 was stopped (commit 65ce54b records
it). The top of commit 65ce54b, with the slew limit, was built as run 29
from synthesis on 12 threads and judged by `signoff run
signoff/sf_core.toml --record -j 12`. Those of the last column come from run 19,
built with the flow of commit 71af271.

## Closed and open

Closed:
- Specification, interface, bus plan and review table (`doc/`), brought to
  the two-row floorplan: mirror relabeling (section 4.5), slice pins and
  lanes (5.3), port budgets for every position (5.4), review findings R17 to
  R24.
- RTL of both levels at full size for the two-row floorplan; reference
  model and the self-checking testbench with ten runs, all passing with
  mirrored slices and the loop at 14 cycles; three unit benches, among them
  the mirror bench, which compares a mirrored and an unmirrored slice and
  fails on the renumbering at the pins alone (review R19); two Murphi
  models (`make model`).
- Coverage of 100 % of lines and branches and the mutant bars at both
  levels, in CI.
- Flow from RTL to GDS for both levels in `make`, with content-keyed stages,
  and the hand-off views of both levels with a manifest (`make handoff`).
- The top floorplanned for the two rows (run 21): outline within its goal,
  slices in R0 and MY on the top's tracks, pins by column, fences by band
  and column, and every lane a swap of two neighbouring tracks.
- The project's own checks, each with a bad input that it rejects; new with
  this floorplan are the SRAM cut rule of the slice (review R18) and the lane
  check of the top (review R17). The placement check no longer passes
  constraints that stop halfway (`make check-place-fails`).
- The top's global route brought from 12,347 to 247 overflow by narrower M7
  straps, no M6 straps across the lane tracks of the middle channel and no
  derating of M6 and M7, whose capacity the global router already halves
  over the slices (run 23). Every port block keeps its own last reset stage.
  The feed points of the two-row outline are written
  (`make power-sources`).
- The SRAM cut rule of review R18 on the placed slice: worst 50.3 %, with
  SRAMs 6 and 7 around a channel that holds quarter 3, SRAM 3 innermost and
  the far egress pieces out of the slice (run 24h). The rule counts M2 with
  the other horizontal layers, so it passed with margin while the global
  route with the platform's reserves overflowed along the same cuts (run 24).
- The slice signed off (run 28, `SIGNOFF PASS sf_slice`): no global
  overflow with no reserve on M6, its top layer, and 0.15 on M4 and M5;
  detailed routing without violations; the two-round ECO stage on the
  routed database, which repairs slew, capacitance, clock leaves, setup and
  hold and routes the changed nets again; and the swap stage, which then
  closes setup, hold and port register skew by cell flavors alone, in func,
  shift and func again, with no wire routed again.
- The slice's static IR drop within its 0.5 % share: 0.462 % with M5
  straps at 2.7 um and 0.216 um straps over each SRAM (runs 25 and 28).
- The top's global route without overflow after its tree and hold repair
  (runs 27 and 28), once M7 is counted at its full tracks over the slices,
  where the router had halved it for vias that cannot land there; the
  tree's inner nets on M5 to M7, the layers it was built for.
- The top's lvs and static IR drop in `signoff` (run 29): lvs ran on this
  machine and passed (no shorts, no opens of 76,397 nets), and the top's
  drop is 2.41 % on VSS and 1.74 % on VDD, within its 2.5 % share.
- The top's corridor demand measured against its tracks
  (`make report-corridors`, specification section 11.4).
- The static `mirror` pin of the slice has two cycles, held by the mirror
  bench, which fails on any change of the pin after reset. The slices'
  `scan_in` ports are gated with `scan_en` at the top, so no func path
  starts there.

Open (each miss is listed in `signoff/pending` with its figure and cause):
- Top detailed route: the first one on this floorplan (run 28) went from
  31,129 violations after iteration 0 to 7 on M6 from iteration 35 on,
  and was stopped in iteration 58, which ran on one thread for 15 minutes.
  Capped at 40 iterations, the top of run 29 routed in 49 minutes to one
  short on M6. Every one of these lies at a slice's inner edge, where a
  top wire ends a few nanometres inside the slice's M6 obstruction. The top's ECO rounds are off until it routes clean, and its
  swap passes, which take the last picoseconds, until an ECO has run.
- Top timing at global route (run 28): -146.8 ps setup and -130.8 ps hold,
  not extracted. The schedule word reaches the four slices from one
  inverter per bit over about 600 um with 1.8 ns of slew, because the slice
  models give their input pins no slew limit and no repair saw a
  violation. The top's constraints now set the library's 320 ps on every
  pin. Built with it from synthesis (run 29), the top again routes
  globally without overflow, and the schedule word's worst path improved
  to -88.9 ps, but the worst setup path is now `ahb_hready` to the AHB
  registers at -209.8 ps, and hold misses by 152.4 ps, both at global
  route (run 29). The AHB path carries seven hold buffers that the hold
  repair after the tree put partly on the input's trunk for its
  later-clocked registers, so the spread of the AHB registers' clocks sets
  it. The hold misses are scan links
  between clock branches of the egress merge and the queue control, which
  no ECO has repaired on a routed top yet.
- Top sign-off (run 29): `signoff` fails the top in slack, clocks
  (port registers 108.5 ps from their mean, clock slew 158.6 ps), slew
  (588 pins, the nets from the slices' far egress pins to the egress
  merge), drc (M4.W.3 at 3,605 places; M9.W.5 at 62, since the M9 straps
  are 8 um wide against a 2 um maximum), equiv (the slices' `scan_in`
  pins, gated with `scan_en` in layout rather than in the RTL) and rtl
  (synthesis recoded the AHB slave's phase register), and passes the
  other 21 checks, lvs and IR drop among them. The two levels' drops add
  to 3.20 % of 0.63 V on VSS, 1.24 mV over the 3 % limit.
- Flat timing, clock levels, the scan shift, four-state and loop
  simulations on the final netlists, the pin trace and the bus plan check
  on a routed top have not been run. The bus plan check passed 11 of its 17 items on the slice of
  run 24j and the top of run 24u: the slice lanes have M2 pieces where the
  plan gives M4 and M6, and the top's layer items need detailed wires.
- A clean build of the slice repeats its global route, detailed route and
  ECO, which run 28 took over from run 26c; whether they come out the same
  on other thread counts, and whether the swap stage then closes the slice
  again, has not been checked.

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
