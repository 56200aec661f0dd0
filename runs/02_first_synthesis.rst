===================================
Run 02: first synthesis of both levels
===================================

1. Settings
===========

Both levels were synthesized at the full queue depth of 16 cells
(``QUEUE_DEPTH`` 16) with the settings of the flow configuration: slow corner
(``CORNER = WC``), no adder map, ``SYNTH_ARGS = -noabc`` and the delay script
of ABC, with LVT, RVT and SLVT cells. LVT comes first, so flops, ties and
clock buffers are LVT. The top was synthesized with the slice as a black box.

2. Counts
=========

The counts below are taken from ``synth_stat.txt`` of each level. Areas are
Liberty areas and exclude the scan flops, which replace the plain ones at the
floorplan.

=============================  ===========  ===========
Figure                         ``sf_slice``  ``sf_core``
=============================  ===========  ===========
Standard cells                 31,372       47,777
Estimate in the specification  20,500       19,000
Flops                          8,229        11,744
Clock gates                    52           548
SLVT share                     18.9 %       15.0 %
Standard cell area (um2)       4,502        6,608
Macros                         8            2 and 4 slices
=============================  ===========  ===========

The slice flops split into 4,048 in the eight cell stores (506 each), 3,433 in
the network and 748 pin and control registers. Scan replacement adds
0.0729 um2 a flop (``DFFHQNx1`` to ``SDFHx1``), 600 um2 in the slice and
856 um2 at the top.

3. Consequences
===============

The slice is 53 % above its estimate and the top 150 % above. At the top the
bands were planned at about 50 % before taps. With 7,464 um2 of cells after
scan and the bands at 9.1 um, the north and south bands could hold only about
5,900 um2 each at 50 %, so the top logic spills into the channels between the
slices. The band figures are measured in the placement run.

4. Not checked
==============

Equivalence of the netlists was not run here.
