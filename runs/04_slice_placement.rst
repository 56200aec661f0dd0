==========================================
Run 04: slice placement and timing repair
==========================================

1. Result
=========

The slice of run 03 (attempt d) was resized, legalized and repaired for
timing in the stock placement steps. Timing is at the slow corner with scan
flops, 5 % derate, 30 ps setup uncertainty and ideal clocks, from the
functional constraints. The target for this stage is a worst slack of
-0.050 ns or better.

The figures below compare global placement with the repaired placement.

==========================  ==================  ==================
Figure                      Global placement    Repaired placement
==========================  ==================  ==================
Worst setup slack           not reported        +0.008 ns
Total negative slack                            0.000 ns
Standard cells              32,474              33,338
Utilization                 48.9 %              49.5 %
SLVT share                  13.9 %              13.6 %
``make check-floorplan``    10 of 10            10 of 10
==========================  ==================  ==================

2. Worst paths
==============

The worst endpoint is the output of scan chain 3::

    Startpoint: g_store[7].u_store.g_side[0].word_q[47]$_DFF_P_
    Endpoint: scan_out[3] (output port clocked by clk)
                                8.400   slack (MET)

Chains are cut by location into four quarters from west to east, so chain 3
ends in the east group while every scan pin is on the west edge. The path is
a band-long wire with a 400 ps output budget in the functional mode. The
stitching should run each chain back toward the west edge. This is a flow
fault, not an RTL one.

The next twenty endpoints are all data registers of stage 1 SE 0, 27 to
59 ps positive::

    Startpoint: beat_lane[0]$_SDFF_PP0_
    Endpoint: u_network.g_stage1[0].u_se.data_out[2]$_DFF_P_
                               27.598   slack (MET)

``beat_lane`` is one slice-level register that selects the lane of the read
serializer in all eight cell stores. It reaches the whole band through six
buffers before the lane mux and the stage 1 select. A copy of the register
in each SRAM group would remove the band-long wire. This is for the RTL.

3. Congestion
=============

A global route of the repaired slice (``make report-slice``) ended with
congestion::

    [WARNING GRT-0115] Global routing finished with congestion.

Its report names 2,725 congested cells of the routing grid, all horizontal.
They lie at the inner SRAM of each end: 1,191 between x = 80 and 120 um
(SRAM 3 at 105 um) and 1,330 between 520 and 560 um (SRAM 4 at 523 um).
Typical entries are::

    violation type: Horizontal congestion
        srcs: ... net:g_store\[5\].u_store.ram_read_data\[47\] ...
        comment: capacity:6 usage:10 overflow:4
        bbox = (523.8300, 12.5400) - (524.4000, 13.1100) on Layer -

The placer spreads part of each cell store out of its channel into the logic
region, so SRAM read data crosses the inner macro, where only M6 carries
horizontal wires. The channel of 25.92 um holds 1,012 flops and their logic,
about 70 % before spreading. A wider channel, or a fence that holds each
group's cell stores in its channel, is the next floorplan step.

4. Not checked
==============

Hold was not judged, because the clocks are ideal before the tree. Timing in
the shift mode was not run.
