=====================================
Run 15: second pass of the top
=====================================

The top was taken again from synthesis to GDS, with the slice of runs 11 and
13 unchanged. Four changes went into this pass, each with the report that
called for it.

1. Global routing over the slices
=================================

Cause
-----

The first global route of the top (run 13) overflowed by 351,521, 304,131 of
it on M3 over the slices, while M7 was 1.8 % used. The router's congestion
report gave the overflowing routing cells over the slices a capacity of 0 in
the vertical direction. Reading the routing cells of that database showed M7
as full as M2 to M6 over a slice, with no signal wire on it::

    (300,50): M2 14/14 M3 15/15 M4 12/12 M5 12/12 M6 9/9 M7 9/9

The same query after a global route of only 50 nets gave the same figures,
also with the top's M7 straps removed and with the slice's M6 obstruction
removed. With M8 as the highest routing layer, M7 over the slice read 9/6.
The global router thus treats the highest routing layer over a block as
blocked when the layers below it are obstructed there.

Fix
---

``flow/scripts/global_route.tcl`` routes the top globally up to M8 and gives
M8 no capacity (``SF_GRT_SHADOW_LAYER = M8``). The detailed router still stops
at M7, and the script fails if any route guide lies on M8. On the tree of
run 12 this alone took the overflow from 351,521 to 6,501:

==========  ==========  ==========  ==========
Layer       Resource    Demand      Overflow
==========  ==========  ==========  ==========
M2          592,485     236,111     3
M3          814,812     166,818     1,975
M4          614,896     188,095     6
M5          609,887     48,829      3,082
M6          399,264     76,809      9
M7          917,495     415,702     1,426
M8          0           0           0
Total       3,948,839   1,132,364   6,501
==========  ==========  ==========  ==========

The remaining overflow is vertical, over the slices in the eastern columns,
where M7 is full. Timing on these guides, without repair, was -157.5 ps
setup and -233.1 ps hold at the slow corner, against -517.6 ps and -217.0 ps
in run 13. The global route step of the top now repairs on the routed guides
(``SF_GRT_REPAIR = 1``), with incremental routes that keep a congested
result.

2. Clock tree views
===================

The top's tree, global and detailed routes now read the views of the routed
slice, not those of the slice with its tree, whose latency was written from
placement estimates.

3. RTL change after the freeze
==============================

Reason: netlist report of the placed top in run 12, in which synthesis had
merged the sixteen ``ing_ready`` registers into one that drove every port.
``rtl/sf_queue_ctrl.sv`` now keeps the register of each port with
``(* keep *)``, as the slot strobes already were. Synthesis gives sixteen
``ing_ready`` registers and 48,605 cells (48,372 before). The function checks
of ``signoff`` on the changed RTL (lock, design, bench, mutants, coverage)
pass with the same five mutant survivors as before.

4. Scan outputs
===============

Reason: the four-state simulation of run 14, in which 15 ``scan_out`` bits
were unknown after reset in mode ``func``. Each of the 21 ``scan_out`` ports
is driven through an AND with ``scan_en`` (section 14 of the specification).
The chain tracer of ``make check-scan-shift`` passes through such a gate when
its other input is ``scan_en``; before that change it stopped on all 21
gates. On the netlists of the globally placed top and the placed slice the
scan shift passes: 21 chains, 45,041 flops, the longest 2,389 flops.

5. Clock tree
=============

Two trees were built and neither closed hold.

The first gave the tree builder the root clock and the 548 gated nets
(``-clk_nets``), so that a tree was built below every gate, and hung each
gate as many levels above the nearest register leaf as its own tree had
buffer levels (two for every gate). Tried first in a scratch session on the
placement of run 12, it spread the ungated registers from 658 to 983 ps and
the tag store registers up to 1,008 ps, against 630 to 817 ps with the tree
of run 12 (``make report-clock-arrivals`` cannot group that tree, whose gates
drive buffers, and says so). In the flow it left
-329.9 ps setup, and hold repair stopped at the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 12120 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

It was dropped, and the gates are hung on the leaf buffers' inputs as in run
12. The second tree, with the views of the routed slice, stopped the same
way, at -453.2 ps on the scan input of ``u_schedule.sched[55]``, after 11,746
hold buffers. The hook now keeps the buffers inserted up to the limit,
reports the stop (``FLW-0938``) and skips the repair in shift mode. Setup
after the tree's repair was -285.1 ps (``g_port[1].u_queue_ctrl.timer_expire``,
a compare against ``lock_limit``).

The global route of that tree, with its 11,746 hold buffers, overflowed by
50,590 rather than the 6,501 of the first tree's route, with the demand up
by half (1,706,475 against 1,132,364) and timing on the guides at -614.7 ps
setup and -596.4 ps hold. The global router also took the non-default rule
off one clock net after another and routed again each time; after five such
rounds in 20 minutes it was stopped, and the top's clock nets now route with
the default rule (``SF_GRT_NO_NDR``, 20 nets). The route was dropped before
its repair. The tree that was routed repairs setup only
(``SF_CTS_HOLD_REPAIR = 0``): hold is left open until the register tree is
balanced, since buffers cannot close it and crowd the route.

Clock arrivals at the slow corner on placement estimates, read with the views
of the routed slice by ``make report-clock-arrivals`` (ps; the run 12
database with ``ARRIVAL_DB``):

=====================  ==================  ==================
Registers              Run 12 tree         This tree
                       min / mean / max    min / mean / max
=====================  ==================  ==================
Ungated (7,651/7,681)  630 / 713 / 817     708 / 766 / 919
Gated, other (4,008)   687 / 778 / 845     742 / 839 / 1,161
Dispatch, gated (256)  707 / 777 / 871     775 / 840 / 917
=====================  ==================  ==================

The second tree added two delay buffers to the register tree to meet the
slice pins' insertion from the routed slice's view, and its ungated
registers still spread over 210 ps. Hold at the top cannot be closed by
buffers while the tree spreads so: the next pass must balance the register
tree itself, and the gated branches against it.

6. Global route of the routed tree
==================================

The tree without hold repair routed globally in 5 minutes 31 seconds and
overflowed by 48,263, although it carries none of the 11,746 hold buffers:

==========  ==========  ==========  ==========
Layer       Resource    Demand      Overflow
==========  ==========  ==========  ==========
M2          592,899     326,041     2,951
M3          814,812     265,615     13,734
M4          614,896     307,350     3,911
M5          609,887     117,053     10,973
M6          399,264     152,106     9,161
M7          917,495     512,816     7,533
M8          0           0           0
Total       3,949,253   1,680,981   48,263
==========  ==========  ==========  ==========

Of the 27,373 of overflow in the router's two-dimensional congestion report,
14,179 lies between x = 40 and 80 um, over the west end of the slices, where the schedule and slot logic
meets the slices' west pins and the first columns; most of it is on unnamed
logic nets. The demand is half as large again as on the placement of run 12
(1,132,364), so this placement, not the layers, is the cause: the next
placement must keep the west end's logic west of the slices. Timing on the
guides was -684.6 ps setup and -619.8 ps hold. The picture
``15_top_grt.png`` (``make pictures-core``) shows the overflowing routing
cells over the placed top: horizontal runs over the west ends of
``u_slice2`` and ``u_slice3``, where the top has no horizontal layer, and
vertical crossings over the eastern halves of the same two slices. Repair on the guides was
stopped after seven minutes and 830 moves that left the worst path at
-661.9 ps, and is off in this pass (``SF_GRT_REPAIR = 0``). The route that
went on to detailed routing is the same route without that repair.

7. Detailed route
=================

Detailed routing ran iterations 0 and 1 on 12 threads in 1 hour 19 minutes
(peak 24.6 GB) and ended with 13,004 violations, after 113,795 at the end of
iteration 0. Antenna checks found no violation. The violations by kind and
layer after iteration 1 (rows with most)::

    Viol/Layer     M2    M3    M4    M5    M6    M7    V7    M8
    Short         556   438   422    71   115   228    33  1727
    Min Step        0     0     0     0     0     0     0  1300
    Metal Spacing 166   619   209    42    23    65     0  1011
    eolKeepOut   1245   628  1063   216    48   204     0     0

The router put 8,086 um of signal wire on M8 (970,474 um in all), where the
top has its supply mesh: 4,040 of the violations are on M8. The global route
step had set the routing layers to M2-M8 for its shadow layer, and the
database keeps the last setting, which the detailed router reads as its own
range; no guide lay on M8, but the router is not held to the guides' layers.
The route step therefore broke the layer plan (M8 and M9 carry supply only).
``global_route.tcl`` now sets the range back to M2-M7 after the global
route. No route has been made with that change yet: the route above was made
with the flow of commit dc00f38 and was not repeated in this pass.

8. Finish and the checks on the routed top
==========================================

Finishing and the GDS took 6 minutes; the flow's own extraction reads
-650.6 ps setup and -101.8 ns of negative slack at the slow corner. Both
levels now have a routed database and a GDS. The project's checks on the
routed top (``make check-phys``, ``make check-bus-plan``):

* SLVT share 13.1 % at the top, 8.4 % in the slice, 9.4 % over the core
  (limit 28 %).
* Utilization: north band 49.9 %, south band 36.3 %, west end 37.4 %,
  channels 44.6 to 49.5 % (limit 55 %), with no hold buffers in this tree.
* Channels 4.32 um, bands 9.12 and 9.17 um (limit 10 um).
* Bus plan: all 3,192 top nets at the slice pins are routed, no top cell
  stands in a slice, no slice path is a feedthrough and no column register
  is behind a station. Top wires over the slices stay on M7 only for some:
  13,484 shapes break that rule, 7,139 of them M8 wires and 6,144 vias from
  M7 to M8 (the fault of section 7), 42 on M6 and 86 vias from M6 to M7,
  and 73 on lower layers.

``make check-bus-plan-fails`` had never run, since it needs a routed top. On
this one its grep on the first problems of each line missed the injected M5
wire, which was hidden behind the M8 problems. The check now prints every
problem on a line of its own, and the target looks for the injected ones
there; it then fails on all four injected faults as intended.
