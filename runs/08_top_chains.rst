======================================
Run 08: top through make, five chains
======================================

1. Result
=========

The top was built by ``make place-core`` from its own stamps, with the slice
views written from the globally placed slice of run 07 (one corner per
session). The top now has five chains of its own on ``scan_in[4:0]`` and
``scan_out[4:0]``. Each takes a strip of the top from the north and runs east
and back, as in the slice::

    [INFO FLW-0915] Chain 0: 2348 flops.
    [INFO FLW-0915] Chain 4: 2349 flops.

The figures below compare the global placement of run 05 with this run.

====================================  ============  ============
Figure                                Run 05        Run 08
====================================  ============  ============
Standard cells                        52,778        52,774
Utilization beside slices and tables  34.1 %        34.2 %
North band utilization                41.9 %        44.7 %
South band utilization                29.8 %        26.7 %
SLVT share                            10.6 %        10.8 %
Own chains                            4 x 2,936     5 x 2,349
``check_place``                       5 of 5        5 of 5
``make check-floorplan-core``         FAIL (chains) 11 of 11
====================================  ============  ============

2. Port columns
===============

Every port's logic should sit in its own column, above and below the slice
pins of that port. The named cells of each port were measured against their
column, in column widths (40.15 um) from its centre. A port drifts west by up
to three columns, and ports 1 and 2 drift the furthest. The table below gives
some ports.

====  =========================================
Port  Offset (10th percentile, median, 90th)
====  =========================================
0     -1.05, -0.39, +0.21
1     -1.84, -1.52, +0.20
2     -2.79, -1.04, +0.23
4     -2.20, -0.59, +0.18
8     -1.53, -0.50, +0.21
12    -0.63, -0.08, +0.40
15    -1.17, -0.16, +0.28
====  =========================================

Every signal between a port and its slice pins then runs lengthwise in a band
or a channel, where M2 to M6 are the only horizontal layers. The free west
end draws the western ports toward it. Run 09 tried to hold each port in its
column.

3. Not checked
==============

A global route of this placement with ``scan_en`` unbuffered did not finish
in 20 minutes and was stopped, so its congestion was judged in run 10.
