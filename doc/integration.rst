.. ============================================================================
.. integration.rst  Chip integration notes of the switch core
.. ============================================================================

==========================================
Bochum-SF Switch Core Integration Notes
==========================================

1 Design
========

Bochum-SF is handed to chip integration as one hard block, ``sf_core``,
which contains four instances of the hardened bit-slice partition
``sf_slice`` in two rows. The west slice of each row stands in R0 and the
east one in MY, so that the inner edge of the partition master faces the
middle channel in both. The core runs on one clock, ``clk``, at 1.0 GHz in
ASAP7 and is timed at SS (0.63 V, 100 C) for setup and at FF for hold
(Bochum-SF Switch Core Specification, section 1).

The slice is signed off (run 28), the top is not (section 10). Figures of the
superseded stacked floorplan are given only where nothing has been
measured on the current one, and they are marked as such.

The figures that fix the block in the chip are listed below.

==========================  =================================================  ==============================
Item                        Value                                              Source
==========================  =================================================  ==============================
Top die                     692.55 x 138.51 um, 95,925 um2                     ``flow/sf_core/config.mk``
Slice die                   320.976 x 57.6 um, 18,488 um2                      ``flow/sf_slice/config.mk``
``u_slice0``                origin (40.512, 74.304) um, R0, north-west         run 21
``u_slice1``                origin (371.112, 74.304) um, MY, north-east        run 21
``u_slice2``                origin (40.512, 8.256) um, R0, south-west          run 21
``u_slice3``                origin (371.112, 8.256) um, MY, south-east         run 21
Routing layers              M2 to M7 at the top, M2 to M6 in a slice           ``flow/*/config.mk``
Supply layers               M8 and M9 at the top, pins on M9                   ``flow/sf_core/pdn.tcl``
Signal pins                 2,469 at the top, 1,754 per slice                  ``flow/*/pins.tcl``, RTL
==========================  =================================================  ==============================

2 Top Pins
==========

2.1 Edges
---------

The ingress SerDes bank abuts the north edge and the egress bank the south
edge. Each takes its ports in order with port 0 at the west. AHB-Lite,
``sos``, reset, interrupt, clock and scan enter at the west edge, and the
east edge has no signal pins. The edges are listed below with their pins
in placement order (``flow/sf_core/pins.tcl``).

=====  =====  =======  ==================  ==============================================================
Edge   Layer  Count    Span (um)           Pins, in order
=====  =====  =======  ==================  ==============================================================
North  M5     16 x 80  column of port p    from west to east, ``ing_valid[p]``, ``ing_soc[p]``,
                                           ``ing_tag[12p+11:12p]``, ``ing_data[64p+63:64p]``,
                                           ``ing_credit[p]``, ``ing_ready[p]``, buses from bit 0
South  M5     16 x 66  column of output o  from west to east, ``egr_valid[o]``, ``egr_soc[o]``,
                                           ``egr_data[64o+63:64o]``, from bit 0
West   M4     89       y 75.304 to 137.51  from north to south, ``rst_n``, ``sos``, ``irq``, ``ahb_hsel``,
                                           ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                                           ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``,
                                           ``ahb_hrdata``, ``ahb_hresp``, buses with bit 0 to the north
West   M4     1        y 65.856 to 74.304  ``clk``, in the row channel
West   M4     43       y 1.0 to 64.856     from north to south, ``scan_en``, ``scan_in[0]`` to ``[20]``,
                                           ``scan_out[0]`` to ``[20]``
=====  =====  =======  ==================  ==============================================================

2.2 Port Columns
----------------

A port column is an eighth of a slice length, 40.122 um, over the north
row (``flow/sf_core/pins.tcl``). Column p starts at x = 40.512 + 40.122 p
over ``u_slice0`` for p < 8, and at x = 371.112 + 40.122 (p - 8) over
``u_slice1`` for p >= 8. The west end and the middle channel carry no link
pins. A port keeps 0.5 um clear at both edges of its column and spreads its
pins evenly over the M5 tracks that no supply strap covers, so the exact
positions are those of the hand-off LEF. The widths, budgets and meanings
of the ports are given in the Bochum-SF Switch Core Interface, section 1.

3 Slice Pins
============

The slice pins are placed in the local numbers of the partition master
(``flow/sf_slice/pins.tcl``), whose east edge is the inner edge. MY keeps
the pin heights, reverses the west-to-east order inside a column, and puts
column g of the east slices over global port 15 - g. The edges are listed
below.

=====  ======  ======  ==================  ===============================================================
Edge   Layer   Count   Span (um, master)   Pins, in order
=====  ======  ======  ==================  ===============================================================
North  M5      8 x 48  column g            from west to east, entry g of ``wr_valid``, ``wr_first``,
                                           ``wr_buf``, ``wr_data``, ``ack``, ``ack_ok``, ``thru_wr_valid``,
                                           ``thru_wr_first``, ``thru_wr_buf``, ``thru_wr_data``,
                                           ``pass_ack``, ``thru_ack_ok``
North  M5      1       middle of the edge  ``clk``, at x = 200.6 um in the west slices and 532.0 um in
                                           the east ones (specification, section 12)
South  M5      8 x 56  column g            from west to east, entry g of ``dsp_valid``, ``dsp_buf``,
                                           ``dsp_tag``, ``out_valid``, ``out_soc``, ``out_src``,
                                           ``out_data``, ``thru_dsp_valid``, ``thru_dsp_buf``,
                                           ``thru_dsp_tag``
Inner  M4, M6  384     y 38.8 to 57.1      lane pairs of ``wr_valid``, ``wr_first``, ``wr_buf``,
                                           ``wr_data``, ``ack_ok`` and ``ack``, lane 0 to the north
Inner  M4, M6  89      y 30.3 to 38.8      from north to south, ``rst_n``, ``slot_start``, ``slot_index``,
                                           ``sched``, ``lock_limit``, ``lock_expired``, ``mirror``,
                                           ``scan_en``, ``scan_in``, ``scan_out``
Inner  M4, M6  272     y 17.3 to 30.3      lane pairs of ``dsp_valid``, ``dsp_buf`` and ``dsp_tag``,
                                           lane 0 to the north
Inner  M4, M6  176     y 0.5 to 17.3       ``fwd_out_valid``, ``fwd_out_soc``, ``fwd_out_src``,
                                           ``fwd_out_data`` of local outputs 8 to 15, output 8 north
=====  ======  ======  ==================  ===============================================================

Column g spans x = 40.122 g + 0.5 to 40.122 (g + 1) - 0.5 um of the master.
A lane pair puts bit b of ``fwd_X[i]`` on a track and bit b of
``far_X[7-i]`` on the next track south of it, on the same layer. Since MY
keeps the height of a pin, every lane connection in the middle channel is
a swap of two neighbouring tracks. Of the 921 inner pins, 560 lie on M4 and
361 on M6 (specification, section 11.2). The west edge of the master has no
pins.

Slice k carries beat bits [16k+15:16k] of each port on its own pins and
the row mate's 16 bits on ``thru_wr_data`` (``rtl/sf_core.sv``). Which
slice pin serves which global port, and how the far egress pieces reach
the egress merge, is given in the specification, section 5.3. The buses
over and through the slices are listed in the Bochum-SF Bus Plan.

4 Port Budgets, Drive and Load
==============================

4.1 Top
-------

A budget is the part of the cycle taken outside the core, counted from the
mean clock arrival at the core's registers (interface, section 1). All
minimum delays are 0. The budgets and loads are listed below
(``constraints/sf_core_func.sdc``, ``constraints/sf_core_shift.sdc``,
``signoff/sf_core.limits.toml``).

=====================================================  =====  =========  ==========  ==========
Ports                                                  Edge   func (ps)  shift (ps)  Load (fF)
=====================================================  =====  =========  ==========  ==========
``ing_valid``, ``ing_soc``, ``ing_tag``, ``ing_data``  north  400        4,000
``ing_credit``, ``ing_ready``                          north  400        4,000       4, shift 8
``egr_valid``, ``egr_soc``, ``egr_data``               south  400        4,000       4, shift 8
``ahb_`` inputs, ``rst_n``, ``sos``                    west   550        4,000
``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``       west   550        4,000       8
``irq``                                                west   550        4,000       8
``scan_en``, ``scan_in``                               west   550        4,000
``scan_out``                                           west   550        4,000       8
=====================================================  =====  =========  ==========  ==========

All inputs are driven by ``BUFx2_ASAP7_75t_R`` in both modes. The link
budgets assume abutting banks, and the 550 ps of the west pins assume the
plane controller across the die. Note that the hand-off Liberty models are
written with ideal input drivers (``flow/scripts/write_handoff_views.tcl``),
so the chip's drivers must be timed at the chip level.

4.2 Slice
---------

The slice budgets are derived in the specification, section 5.4, and hold
for all four positions. They are listed below by pin group
(``constraints/sf_slice_func.sdc``, ``constraints/sf_slice_shift.sdc``,
``signoff/sf_slice.toml``).

=====================================================================  ======  =====  =========  ==========
Pins                                                                   Dir     Edge   func (ps)  shift (ps)
=====================================================================  ======  =====  =========  ==========
``wr_*``, ``ack_ok``, ``dsp_*``                                        in      N, S   500        5,000
``ack``, ``out_*``                                                     out     N, S   450        5,000
``thru_*``                                                             in      N, S   250        2,500
``pass_ack``                                                           out     N      250        2,500
``far_ack``                                                            in      inner  200        2,500
``fwd_wr_*``, ``fwd_dsp_*``, ``fwd_ack_ok``                            out     inner  200        2,500
``far_wr_*``, ``far_dsp_*``, ``far_ack_ok``                            in      inner  800        8,000
``fwd_ack``, ``fwd_out_*``                                             out     inner  800        8,000
``slot_start``, ``slot_index``, ``sched``, ``lock_limit``, ``rst_n``   in      inner  500        5,000
``lock_expired``                                                       out     inner  500        5,000
``mirror``                                                             in      inner  1          5,000
``scan_en``, ``scan_in``, ``scan_out``                                 in/out  inner  400        5,000
=====================================================================  ======  =====  =========  ==========

The slice inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs drive
8 fF in both modes. ``mirror`` gets 1 ps because sign-off takes no budget
of 0, and the top ties it to a constant. Its paths have two cycles, which
holds only while the pin keeps its value from reset on.

5 Clocks and Modes
==================

``clk`` enters the top at the west edge at the height of the row channel,
where its trunk starts. Each slice takes it at the middle of its north
edge. The modes are listed below (``constraints/*.sdc``).

=========  ===========  =====================================================
Mode       Period       ``scan_en``
=========  ===========  =====================================================
func       1,000 ps     held at 0 by case analysis
shift      10,000 ps    free, so its change at the scan muxes and clock-gate
                        test pins is timed as an input
=========  ===========  =====================================================

The constraints hold no capture mode. Both modes use a setup uncertainty of
30 ps and a hold uncertainty of 10 ps, and derate cells and nets by 5 %.
The SRAM cells are derated by 10 %, because their Liberty views are
typical only.

The clock budgets of both levels are set in the specification, section
12. They were last measured by ``make check-clock-levels`` on the slice of
run 28 and the top of run 29, and are listed below in ps at the slow
corner. The layouts built since then have not been measured.

==============================================  ==========  ===================
Item                                            Budget      Runs 28 and 29
==============================================  ==========  ===================
Slice insertion                                 400         313.4
Skew inside a slice                             60          70.8
Spread of the four slice clock pins             20          45.0
Top insertion                                   750         994.2
Top registers against slice registers           20          +25.6
Port registers against the mean arrival         30          127.3
==============================================  ==========  ===================

Only the slice insertion is within its budget. The skew between
communicating registers of the two levels is not reported as a figure of
its own. Flat timing on the same layouts gives its effect on the boundary
paths (section 10).

6 Reset and Start-up
====================

``rst_n`` is active low, synchronous, and must be held low for at least 4
cycles with ``clk`` running (interface, section 5). It passes three
register stages at the top, the first at the west edge. The AHB slave is
reset from the first stage, and each port block and each slice registers
the third stage once more, so that all of them leave reset in the same
cycle (``rtl/sf_reset_tree.sv``). No register has an asynchronous reset,
because the ASAP7 scan flops have none.

The queue control drops ``ing_ready`` from the third stage, so that it is
low from cycle f+4 at the latest, where f is the first cycle with ``rst_n``
low at the pin. After reset, port p raises ``ing_ready[p]`` in some cycle R
at most 32 cycles after the first cycle with ``rst_n`` high, and then
returns 16 initial credits (``QUEUE_DEPTH``) in cycles R+1 to R+16
(interface, section 2.3). The link partner must clear its credit count
while ``ing_ready`` is low and count pulses only while it is high. A cell
whose first beat is at the pins in cycle R+1 is taken.

A start-up from reset takes the steps below. The registers, the alignment
rules and the order of concurrent requests are given in the interface,
sections 4 to 7.

1. Hold ``rst_n`` low for at least 4 cycles, then raise it. An AHB transfer
   whose address phase falls in the first three cycles with ``rst_n`` high
   is held with ``ahb_hreadyout`` low.
2. Fill the shadow schedule table through TABLE (0x800 to 0xFFF) and set
   CTRL[8] to request the swap, which takes effect for the first slot
   (index 0).
3. Write LOCK if a timeout other than 32 slots is wanted. LOCK is written
   only while STATUS[0] is 0.
4. Set CTRL[0] to enable dispatch.
5. Pulse ``sos`` more than 3 cycles after the data phase of the enabling
   write. If the pulse is in cycle t, the first ``slot_start`` follows in
   cycle t+20, and egress cells start in cycles t+34+16k.

7 Scan
======

Every flop is a scan flop, and the chains are stitched by place after
global placement (``flow/scripts/scan_stitch.tcl``), each chain of a level
with an equal share of its flops. The core has 21 chains, mapped to the
ports as listed below (``rtl/sf_core.sv``).

=======================================  ============================
``scan_in`` and ``scan_out`` bits        Chains
=======================================  ============================
0 to 4                                   top chains 0 to 4
5 to 8                                   ``u_slice0`` chains 0 to 3
9 to 12                                  ``u_slice1`` chains 0 to 3
13 to 16                                 ``u_slice2`` chains 0 to 3
17 to 20                                 ``u_slice3`` chains 0 to 3
=======================================  ============================

Each ``scan_out`` port is driven through an AND with ``scan_en`` (cells
``scan_out_gate_<k>``, ``flow/sf_core/post_global_place.tcl``), so it is 0
in mode func and carries its chain in shift. The ASAP7 ``SDFH`` flops have
only a QN output, so a chain inverts at each flop, and a pattern arrives
inverted when its flops and inverters add up to an odd number. No chain may
hold more than 2,500 flops (specification, section 14).

The chains were last measured by ``make check-sim`` on the final netlists
of the slice of run 28 and the top of run 29. The 21 chains hold 45,185
flops, the longest 2,399, and all of them shifted without a mismatch. The
layouts built since then have not been measured.

8 Power
=======

8.1 Grid
--------

The top's M8 and M9 mesh covers the die and drops through M7 straps onto
the slices' M6 supply pins and onto its own M5 and M6 grid. The straps are
listed below as width and pitch of a VDD and VSS pair, in um
(``flow/sf_core/pdn.tcl``, ``flow/sf_slice/pdn.tcl``).

=======  ==========================================================  =================================
Layer    ``sf_core``                                                 ``sf_slice``
=======  ==========================================================  =================================
M1, M2   followpins 0.018 at 0.54                                    as the top
M5       0.12 at 5.4, and 0.12 at 2.7 over each schedule table       0.12 at 2.7, and 0.312 at 2.7
                                                                     over each SRAM
M6       0.16 at 5.4, none in the middle channel                     0.16 at 5.4, the supply pins
                                                                     (11 VDD, 11 VSS)
M7       0.288 at 10.8                                               none
M8       1.6 at 5.4                                                  none
M9       1.7 at 5.4, the supply pins                                 none
=======  ==========================================================  =================================

The M6 straps of the top are removed between the slices, where they lay
across the lane pins, and the rows of the middle channel are fed through
their M5 straps (``flow/sf_core/pins.tcl``, run 23). The slice abstract
writes each M6 supply pin in pieces of 5.4 um, so that an analysis of the
top draws the slice current along the strap
(``flow/scripts/write_views.tcl``).

8.2 Feed Points
---------------

The package bumps stand in columns over the M9 straps, at most 43.2 um
apart along each column, and an 8 um pad around each point covers at least
one M9 strap of its rail. The feed points are listed below
(``signoff/sf_core_sources.toml``, written by ``make power-sources``).

======  ==========  =====================================  ===================================
Rail    Points      Bump columns (x, um)                   Points in each column (y, um)
======  ==========  =====================================  ===================================
VDD     128         32, at 12.032 + 21.6 n up to 681.632   17.509, 52.007, 86.504, 121.000
VSS     124         31, at 22.832 + 21.6 n up to 670.832   17.509, 52.007, 86.504, 121.000
======  ==========  =====================================  ===================================

8.3 IR Drop
-----------

The static IR-drop limit of 3 % of 0.63 V per rail is divided between the
levels, because their drops add. The top carries almost the whole current
from the feed points through its mesh, whereas a slice takes its current
over M6 pins spread along its length, so the top is given 2.5 % and a slice
0.5 % (specification, section 13). Sign-off judges a drop against the
0.70 V of the typical corner, so the ``ir_drop_pct`` limits of
``signoff/sf_core.limits.toml`` and ``signoff/sf_slice.limits.toml`` state
the same shares as 2.25 % and 0.45 %. The shares are listed below with the
last measured drops of the worse rail.

============  ========  ==========  =========================================
Level         Share     Of 0.63 V   Last measured, VSS
============  ========  ==========  =========================================
``sf_core``   2.5 %     15.75 mV    9.85 mV, 1.56 % (run 35)
``sf_slice``  0.5 %     3.15 mV     2.8 mV, 0.44 % (run 35)
Sum           3 %       18.9 mV     12.65 mV, 2.01 % (run 35)
============  ========  ==========  =========================================

``scripts/ir_sum.py`` (``make check-ir-sum``) adds the two levels from
their sign-off reports.

The power figures are estimates. The limits take 4 mW per 128x64 macro and
5 mW per 256x64 macro, 138 mW for the 34 macros. Sign-off gave 84.6 mW
per slice and 385.9 mW for the core (run 35), with the activity
of the workload run and the typical-only SRAM views.

9 Macros and Views
==================

The core holds 34 SRAM macros of the ASAP7 platform, each behind a wrapper
of the RTL. They are listed below with their sizes from the specification,
section 10.5, and their places from ``flow/sf_slice/macros.tcl`` and
``flow/sf_core/macros.tcl``.

============  ===================  ============  ==========================================================
Level         Macro                Size (um)     Instances and placement
============  ===================  ============  ==========================================================
``sf_slice``  ``fakeram7_128x64``  16.72 x 21.6  ``g_store[j].u_store.u_sram.g_128.u_ram``, j = 0 to 7, behind
                                                 ``sf_sram_128x64``, in one row under the north edge at
                                                 y = 35.904 um, in R0 and MY (specification, section 11.2)
``sf_core``   ``fakeram_256x64``   16.72 x 42    ``u_schedule.u_table0.u_ram`` and ``u_table1.u_ram``, behind
                                                 ``sf_sram_256x64``, in the west end at x = 6.912 um in MY,
                                                 pins facing east, one above and one below the row channel
============  ===================  ============  ==========================================================

Each SRAM has one typical Liberty file, which the flow reads at every
corner (``flow/*/config.mk``), so any timing figure that passes an SRAM is
an estimate. Their abstracts hold no transistors (Bochum-SF Design Review
Table, S1), so DRC and LVS do not see inside them. Their simulation models
are ``tb/macros/fakeram7_128x64.sv`` and ``tb/macros/fakeram_256x64.sv``.

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, with ``manifest.json`` over both
(``mk/handoff.mk``). They are the GDS and netlist, the SPEF under the names
of both sign-off corners (``_SS``, ``_FF``), the func and shift SDC resolved
on the extracted layout, the LEF, and Liberty models at SS, TT and FF. The
platform has a single extraction model, so the two SPEF files hold the same
extraction, and the top's TT model is written from it too. Both abstracts
obstruct all metal layers of their level over the whole outline. Both
levels have been routed, but ``make handoff`` has not been run on them, so
no hand-off of the two-row floorplan exists yet.

10 Sign-off Status
==================

Neither level is signed off. The slice of run 35 misses two checks by a
small margin, and the top of run 35, routed without an ECO round, misses
timing, port register skew, slew and routing. The state of each check is listed below.
Each miss stands in ``signoff/pending`` with its figure and cause.

============================  ======================================================================
Check                         State
============================  ======================================================================
function                      lock, design, bench, mutants and coverage pass at both levels on the
                              RTL of this commit (``signoff run --only``, and the slice's whole
                              run of run 35)
global route                  slice: no overflow after the tree (run 35). Top: 38 after the tree,
                              inside ``u_slice2`` near its inner end (run 35)
setup and hold                slice +1.6 ps at SS, -0.2 ps hold at FF at one endpoint, extracted
                              (run 35); top -187.8 ps setup at SS and -120.4 ps hold at FF,
                              extracted, with no ECO round (run 35)
routing, drc, lvs             slice clean (run 35). Top: lvs clean, 5 router markers on M6, drc
                              M4.W.3 at 3,609 places over the slices' SRAMs, a limit of sign-off
                              (run 35)
clocks, electrical, ir        slice: port registers within 30.2 ps of their mean, clock slew
                              52.3 ps, capacitance and IR drop (2.8 mV) pass, 10 pins over the
                              slew limit at SS (run 35); top: port registers 73.9 ps from their
                              mean, clock slew 39.3 ps, 767 pins over the slew limit, IR drop
                              9.85 mV within its share, IR sum 12.65 mV (run 35)
flat timing, clock levels     flat timing -182.5 ps setup at SS, the clock levels fail (runs 28
                              and 29). Not run on runs 33 and 35
scan shift, four-state, loop  pass on the final netlists of runs 28 and 29 (21 chains, longest
                              2,399 flops, loop 14 cycles). Not run on runs 33 and 35
lanes, bus plan, pin trace    lanes pass on the placed top of run 26 (656 lane nets per row). The
                              bus plan check passed 13 of 17 items and the pin trace passed on
                              runs 28 and 29. Not run on runs 33 and 35
============================  ======================================================================

11 Rebuilding
=============

The builds run from a clean checkout with the installed tools and write
to ``build/``. A stage is rebuilt when the content of its inputs changes,
and the slice is always finished before the top reads its views. The
targets for integration are listed below (``Makefile``, ``mk/*.mk``).

===================================  ====================================================================
Target                               Result
===================================  ====================================================================
``make layout``                      both levels to GDS, the slice first
``make final-slice``                 the slice to GDS
``make final-core``                  the top to GDS, with the views of the routed slice
``make handoff``                     both levels to GDS where out of date, then the views of section 9
                                     and ``manifest.json``
``make signoff``                     ``make layout``, then ``signoff run`` on both levels, recorded in
                                     ``runs/signoff.csv``, then ``make own-checks``
``make own-checks``                  floorplan, scan shift, four-state, loop on the netlists, SLVT,
                                     utilization, channels, lanes, bus plan, IR sum, flat timing, clock
                                     levels and the top's pin trace
``make power-sources``               the M9 feed points of section 8.2
``make ci``                          function checks, unit benches, the slice through global placement
                                     with its checks, the top's synthesis and ``signoff --early``
===================================  ====================================================================

The slice flow runs on 8 threads and the top's on 12 (``mk/flow.mk``).
``make signoff`` takes hours and runs outside CI.
