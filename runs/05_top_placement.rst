=====================================
Run 05: top floorplan and placement
=====================================

1. Floorplan
============

The top is a strip of 681.696 x 136.08 um (aspect 5.0). The four slices stand
in R0 at x = 38.88 um, u_slice0 to the north, with channels of 4.32 um
between them. The south band is 9.12 um and the north band 9.168 um. The two
schedule tables stand in MY at the west end with their pins facing east.
Slice origins are multiples of the M4 and M5 pitches, so the slice pins lie
on the top's tracks. The slices are read from an abstract and Liberty models
written from the globally placed slice of run 03.

2. Result
=========

The figures below are from the global placement of the top.

====================================  ============================
Figure                                Value
====================================  ============================
Standard cells after placement        52,778
Utilization beside slices and tables  34.1 %
North band utilization                41.9 %
South band utilization                29.8 %
SLVT share                            10.6 %
Overflowed routing tiles (RUDY)       71.8 %
Scan chains                           4 x 2,936 flops
``check_place``                       PASS (5 of 5)
``check_floorplan``                   FAIL (scan chains)
====================================  ============================

The top holds 11,744 flops. At no more than 2,500 flops a chain it needs five
chains of its own, but the top has ports for four (``scan_in[3:0]``), so
``check_floorplan`` reports::

    FAIL scan chains: 4 problems, first chain 0 holds 2936 flops

The estimate of routing congestion is high because every wire of the top
that crosses a slice has only M7. Global routing of the top was not run, so
this figure is not yet judged against real capacity.

3. Not checked
==============

Timing of the top was not reported. Detailed placement and timing repair of
the top were not run. The slice views come from a slice before timing
repair, so their timing is an estimate.
