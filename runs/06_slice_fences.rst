==========================================
Run 06: slice channels, fences and chains
==========================================

1. Cause
========

Run 04 routed with 2,725 congested routing cells, all horizontal and all over
the inner SRAM of each end (SRAM 3 and SRAM 4). The named cells of run 04
show where the cell stores went. The table below gives the x position of the
flops of each group (10th percentile, median and 90th percentile) against the
channel between its SRAMs.

=====  ==================  ===========================
Group  Channel (um)        Cell store flops (um)
=====  ==================  ===========================
0      20.4 to 46.3        23.4, 38.9, 91.3
1      79.8 to 105.6       89.7, 133.7, 158.9
2      540.0 to 565.9      487.2, 509.9, 555.8
3      599.2 to 625.2      544.8, 604.6, 619.9
=====  ==================  ===========================

More than half of the store of group 1 lay east of SRAM 3 (105.6 to
122.3 um) and more than half of group 2 west of SRAM 4, so the SRAM read data
of both crossed an SRAM on M6, which is the only horizontal layer there. The
channel was also too small for its content. A group owns its two cell stores
and stage 1 SE, and the combinational cells that lie only in their fan-in,
which come to 615 um2. Inside the halos a channel of 25.92 um has 642 um2, so
the group would have filled it to 96 %.

2. Fix
======

Three changes went into this run:

- The channel is 42.336 um wide, which gives 1,068 um2 inside the halos.
  The band length is unchanged, so the logic region between the end groups
  shrinks from 401 to 335 um. Its cells fill about a third of it.
- Each channel is an exclusive region (``flow/sf_slice/fences.tcl``). Its
  group is collected by name for the registers and by fan-in for the
  combinational cells, as above. Cells that feed two groups, or a group and
  the network, stay free.
- Scan chain k takes the k-th strip from the north with a quarter of the
  flops. It runs east along the north half of the strip and back along the
  south half, so both ends are at the west edge beside the scan pins.

The fences reported at floorplan::

    [INFO FLW-0952] Fence fence_group0: 3548 cells, 615 um2 on 1068 um2 (57.6 %).
    [INFO FLW-0952] Fence fence_group1: 3567 cells, 618 um2 on 1067 um2 (57.9 %).

3. Result
=========

Global placement kept every group in its channel. The table below compares
the globally placed slice of run 03, which run 04 repaired, with this run.

===================================  ==================  ==================
Figure                               Run 03              Run 06
===================================  ==================  ==================
Channel width                        25.92 um            42.336 um
Group 1 flops (10 %, 50 %, 90 %)     89.7, 133.7, 158.9  98.9, 112.1, 130.9
Group 2 flops (10 %, 50 %, 90 %)     487.2, 509.9, 555.8 514.8, 532.4, 545.0
Stage 1 SE 0 flops, median           129.8 um            50.3 um
Utilization                          48.9 %              49.1 %
SLVT share                           13.9 %              13.7 %
Chain lengths                        2,057 each          2,057 each
``make check-floorplan``             10 of 10            11 of 11
===================================  ==================  ==================

The eleventh check is new and holds the flops of every cell store and stage 1
SE to their channel. ``make check-floorplan-fails`` now moves one cell store
flop of group 1 to the middle of the band and expects that check to fail.

4. Not checked
==============

The new slot timers of the RTL landed while this run was being repaired, so
the repair and the global route were left to run 07.
