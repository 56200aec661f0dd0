=====================================
Run 11: slice clock tree
=====================================

1. Cause
========

The slice was the first level taken through clock tree synthesis
(``make cts-slice``). The SRAM clock pins are taken off the clock net before
the tree is built and joined to the nearest leaf of the register tree after
it (``flow/scripts/pre_cts.tcl``, ``post_cts.tcl``). The first attempts
stopped in two places.

The detailed placer refused 52 clock buffers that the tree put inside the
fenced group channels, because it keeps every cell outside a group out of the
group's region, whatever the region type::

    [INFO DPL-0034] Detailed placement failed on the following 52 instances:
    [ERROR DPL-0036] Detailed placement failed.

The fences are removed before the tree is built, once the channels' cells are
placed.

The tree was then built, but hold repair stopped at the buffer limit with
8,294 endpoints failing and setup failing at the enables of the capture
clock gates::

    0* | ... | -303.269 | ... | 25 | g_capture\[0\].u_gate.u_icg/ENA
    [ERROR RSZ-0060] Max buffer count reached.

The 52 clock gates of the slice (``g_capture[q].u_gate`` and the word, hold
and serializer gates of every input) sit on a tree of their own, which the
tool builds apart from the register tree and balances only against it as a
whole. It put seven delay buffers (175 ps) at the root of the register tree,
and the mean arrival at the registers still ranged from 446 to 565 ps at the
slow corner. The capture gates drive 88 registers spread along a quarter of
the slice, so their branches came out latest. The ``slot_start`` enable of
the capture gate of quarter 3 crosses 600 um from the west pin, and the gate
takes its clock before the registers, so that path lost the most.

2. Fix
======

The slice RTL has no clock gates now. The registers that they served load on
an enable, which adds a multiplexer per bit. This is an RTL change for a
clock tree reason. The slot inputs (``slot_start``, ``slot_index``,
``sched``) also take a budget of 250 ps instead of 400 ps, because their
registers lie up to 600 um from the west pins, while the top's registers that
drive them stand next to the slices' west edges (specification, section 5.4).

3. Result
=========

The figures below are from the slow corner with placement parasitics, mean
of early and late arrival at each register and SRAM clock pin.

===================================  ================  ================
Figure                               With clock gates  Without
===================================  ================  ================
Cells after synthesis                31,609            38,052
Clock nets built by the tree         56                2
Delay buffers at the tree root       7                 0
Mean arrival, slow, min to max       446 to 565 ps     324 to 375 ps
Mean arrival, slow, mean             501 ps            336 ps
Mean arrival, fast, min to max       264 to 364 ps     197 to 229 ps
Spread of arrivals (std. deviation)  not measured      5.3 ps
Setup after repair                   -104 ps           +1.7 ps
Hold endpoints before repair         8,294             5,650
Hold buffers                         stopped at limit  7,305
===================================  ================  ================

The SRAM clock pins arrive at 351 to 370 ps, at the late end of the register
arrivals, because each is one more load on a leaf. Almost every hold
endpoint is a scan input fed straight from the previous flop of its chain,
which needs a buffer with 10 ps of uncertainty and the 15 ps margin of the
flow, so there are as many hold buffers as chain links.

The functional constraints hold ``scan_en`` at 0, and repair leaves a
constant net alone, so its 8,275 loads were first left on one wire. The
post-tree script now lifts the case while the net is buffered for slew,
capacitance and fan-out, with a fan-out limit of 24. Without that limit the
net was buffered in long chains, 4.8 ns deep. With it, 947 buffers went into
260 nets, and hold is repaired once more with ``scan_en`` at 1.

4. Not checked
==============

The arrivals are from placement parasitics. The figures of the routed slice
are in its sign-off run. The enable multiplexers add about 6,400 cells, more
than one per bit, since synthesis maps many of them into AND-OR gates.
