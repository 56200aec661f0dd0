=====================================
Run 10: top timing and slice views
=====================================

1. Cause
========

The top of run 08 was placed again without fences and handed to timing
repair (``make repair-core``). Before repair it reported 3,079 failing
endpoints and a worst slack of -6 ns::

    0* | ... | -6087.244 | -8087620.0 | -15618796.0 |   3079 | u_slice0/sched[44]

The failing paths ran into and out of the slices, where the slice model
added a clock tree path of 6.1 ns::

    -6108.19 -5138.19   macro clock tree delay

The model was written from the globally placed slice, whose clock port still
drives 4,826 sinks on one wire. ``write_timing_model`` counts the driving
cell of the SDC into every arc, and a BUFx2 on 2.4 pF took 2,965 ps with a
slew of 7 ns. ``set_drive 0`` in the view script does not override a driving
cell, so it had no effect. Repair was stopped, because it would only have
buffered the slice pins against a latency that does not exist.

2. Fix
======

The views are now written from a copy of the SDC without its
``set_driving_cell`` lines, and with no wire on the clock net, as for ideal
clocks. The clock tree path of the slow model fell from 6,108 ps to 0 ps at
its minimum and 272 ps at its maximum (through the clock gates).

3. Result
=========

There was no time left to repeat floorplan, placement and repair of the top
with the new views, so the figures below come from a timing run on the
globally placed top of this run with the new views (slow corner, ideal
clocks, placement parasitics).

===============================  ============  ============
Figure                           Old views     New views
===============================  ============  ============
Worst setup slack                -6.084 ns     -0.243 ns
Total negative slack             -15,582 ns    -17.9 ns
SLVT share                       10.8 %        10.8 %
===============================  ============  ============

The worst paths start at the ``live`` register of one port and end in the
queue control of other ports, up to eight columns away::

    Startpoint: g_port[7].u_queue_ctrl.live$_SDFFE_PP0P_
    Endpoint: g_port[15].u_queue_ctrl.packet_timer[2]$_SDFFE_PP0P_
                                -243.0   slack (VIOLATED)

Each port registers ``slot_live`` for its own column, but synthesis merged
the sixteen equal registers into one, which now drives all of them through
seven buffers along the strip. The copies must be kept apart, as the slot
timers of the slice are. This is an RTL change.

The same placement was routed globally outside the flow targets, with five
congestion iterations and without ``scan_en``, to find where the top
congests (``10_top_congestion.png``). The router reported 13,811 congested
cells, 10,000 of them vertical, and M7 was 1.9 % used::

    M3              814812        529627           65.00%             1 /  5 / 326137
    M5              609887        106036           17.39%             1 /  3 / 52934
    M7              405644          7677            1.89%             0 /  0 /  0

Of the congested cells, 13,260 lie over a slice and report a capacity of
zero. Global placement had left 753 cells on top of the slices, and their
pins can only be reached on M1 to M3, which the slices block. The nets named
most often are the slice outputs into the egress merge (``out_data``), the
ingress pin data and the tag store clocks of the queue control. The route of
a globally placed top therefore says little about the bands and channels.
Congestion must be judged on the legalized top, which the repair step
writes.


4. Not checked
==============

Timing repair of the top did not run to its end, so the target of -0.050 ns
after repair is not yet judged. Hold was not judged with ideal clocks.
