=====================================
Run 13: first route of both levels
=====================================

1. Slice
========

The slice of run 11 was routed globally with the stock settings first:
thirty congestion passes, then repair and two more incremental routes. The
first route alone took 19 minutes and left 61,628 overflow, and the
incremental route after repair had run for another 30 minutes when it was
stopped. The stock step also routes once more after its power recovery
without ``-allow_congestion``, so it stops on any overflow::

    [ERROR GRT-0116] Global routing finished with congestion.

Global routing is therefore a script of the project now
(``flow/scripts/global_route.tcl``): one route with five congestion passes,
no repair, and the result kept. The figures below are from that route.

==========  ==========  ==========  ==========
Layer       Resource    Demand      Overflow
==========  ==========  ==========  ==========
M2          334,623     273,580     24,448
M3          460,981     198,117     2,187
M4          370,323     292,300     23,426
M5          366,854     57,408      2,303
M6          271,125     212,158     8,648
Total       1,803,906   1,033,563   61,012
==========  ==========  ==========  ==========

Timing on the routed guides was -26.7 ps setup and -13.6 ps hold at the slow
corner. Detailed routing runs iterations 0 and 1 in this pass. Iteration 0
took about 40 minutes and ended with 256,441 violations, and iteration 1
with 87,543::

    [INFO DRT-0199]   Number of violations = 256441.
    [INFO DRT-0199]   Number of violations = 87543.

2. Top
======

The top of run 12 was routed globally in the same way. Its overflow is far
larger, and almost all of it lies over the slices::

    M3              814812        549758           67.47%     2 / 11 / 304131
    M5              609887        104663           17.16%     1 /  4 / 43269
    M7              405644          7333            1.81%     0 /  1 / 92

The total is 351,521. The picture ``13_top_grt.png`` shows the overflowing
routing cells over the placed top: they are spread over all four slices, and
dense at the slices' west ends, where the schedule, slot and scan pins are
reached from the west end.

Over a slice the top owns only M7, which runs north to south. A top net can
cross a slice straight on M7, but any move along the strip must be made in a
band or a channel. The egress merge and queue control of a port drift up to
three columns from their slice pins (run 08), so their nets cross the slices
obliquely, and the router books them on layers that have no capacity there.
The channels of 4.32 um have too few tracks to take all these moves. Timing
on the guides was -517.6 ps setup and -217.0 ps hold, without repair.

Detailed routing of the top was started with the same limits and stopped
after 14 minutes of iteration 0, which had not reached its first tenth. At
that pace the iteration would have taken more than two hours, so the top has
no detailed route, no GDS and no layout checks in this pass. Its next
floorplan must keep every port's logic in its column, so that top nets cross
the slices straight on M7, or give the channels enough tracks for the moves
along the strip.
