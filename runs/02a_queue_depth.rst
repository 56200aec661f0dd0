======================================
Run 02a: queue depth against cell count
======================================

1. Runs
=======

The top was synthesized three times with the flow's synthesis settings of
run 02, once for each queue depth that the specification accepts. Only
``QUEUE_DEPTH`` in ``rtl/sf_pkg.sv`` differed, in a copy of the tree outside
the repository. The slice changes by a few cells between depths, because the
queue depth reaches it only through the width of ``wr_buf`` and ``dsp_buf``.

The counts below are the ``cells`` lines of each ``synth_stat.txt``.

==============  ==============  ================  ==========================
``QUEUE_DEPTH``  Top cells       Top area (um2)    Slice SRAM
==============  ==============  ================  ==========================
8               35,808          6,347             ``fakeram7_128x64``, half used
16              47,783          7,988             ``fakeram7_128x64``
32              70,267          11,073            ``fakeram_256x64`` (42 um tall)
==============  ==============  ================  ==========================

The slice counted 31,380 cells at depth 16. The estimates are 19,000 at the
top and 20,500 per slice.

2. Choice
=========

The queue depth stays at 16. Depth 8 comes nearest the top's estimate, but
its SRAM would be 64x64, which the kit does not have as a ``fakeram7`` macro,
so each slice would keep the eight 128x64 macros half empty and the shape
would not follow the depth. The sign-off limits also rate the 128x64 macro by
name. Depth 32 needs the 42 um tall macro, which does not fit a slice band of
about 26 um, and its top count is over the sign-off bar of 1.5 times the
planned 38,000 cells.

Neither level comes near its estimate at any depth. Most of the excess lies
in registers that the pin timing demands: two 64-bit stages on every ingress
and egress link at the top (4,096 flops) and four 64-bit buffers per input in
every cell store (4,048 flops per slice). The estimates are kept in the
specification as estimates, and the measured counts stand beside them.

3. Not checked
==============

Depths 8 and 32 were not placed, and the bench was not run at those depths.
