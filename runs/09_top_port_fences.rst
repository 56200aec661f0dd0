======================================
Run 09: port fences at the top (failed)
======================================

1. Attempt
==========

Each port's logic was given an exclusive region in its own column, made of
five boxes: the north band, the three channels and the south band, each cut
a halo short of the slices and 2.16 um short of the column edges. The gutters
between the columns and the west end were left free for repair buffers. The
members were collected as in the slice fences, by name for the registers of
``g_port[p]`` and by fan-in for the gates::

    [INFO FLW-0952] Fence fence_port0: 2572 cells, 431 um2 on 899 um2 (47.9 %).
    [INFO FLW-0952] Fence fence_port15: 2578 cells, 430 um2 on 899 um2 (47.9 %).

2. Failure
==========

Global placement held every port to its column (median offsets within 0.2
of a column), but it placed each region over the bounding box of its five
boxes, so most of the port logic landed on top of u_slice0. It stopped short
of its target overflow::

    [WARNING GPL-0999] Revert to iter:  734 overflow: 0.194 HPWL: 455819249

The table below compares run 08 with this run at global placement.

=============================  ===========  ===========
Figure                         Run 08       Run 09
=============================  ===========  ===========
Port 1 offset, median          -1.52        -0.04
Port 2 offset, median          -1.04        -0.08
Port 0 cells in the bands      500 of 742   79 of 742
Final overflow                 0.10         0.19
=============================  ===========  ===========

The legalizer would have had to move most of the port logic by up to a slice
height, so the run was stopped at global placement and the fences were
taken out. A fence of one box per band would hold the port logic correctly,
but the queue control would first have to be split by name into its ingress
part (north) and its queue and dispatch part (south).
