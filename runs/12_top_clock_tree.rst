=====================================
Run 12: top clock tree
=====================================

1. Cause
========

The top was taken through clock tree synthesis with the views of the slice
with its tree (run 11). Its first tree put the 548 clock gates on the macro
tree together with the four slice clock pins, and balanced the register
tree against it with 262 delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 552 sinks.
    [INFO CTS-0036]  inserted 262 delay buffers

The mean arrival at the top's registers came out at 879 to 1,065 ps at the
slow corner, beyond the period, and 12,232 endpoints failed hold.

2. Fix
======

The clock pins of the clock gates and the two SRAMs are cut before the tree
is built, so that the macro tree serves the slice clock pins alone, and are
joined to the nearest register leaf afterwards (``flow/sf_core/pre_cts.tcl``,
``post_cts.tcl``). The second tree hung each gate on a leaf buffer's output
with its x1 cell. The gated registers then came out up to 150 ps after the
others, and hold repair left -302 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each gate now takes the input of the nearest leaf buffer, so that it stands in
for a leaf buffer, with the x4 cell.

3. Result
=========

The figures below are mean arrivals at the slow corner with placement
parasitics. The slice clock pins are the arrivals at the pins; the slice's
own insertion of 336 ps comes on top of them.

===================================  ==========  =============  =============
Figure                               Stock       Gates on leaf  Gates before
                                                 outputs, x1    leaf buffers
===================================  ==========  =============  =============
Macro tree sinks                     552         4              4
Delay buffers                        262         0              0
Slice clock pins                     542-565 ps  291-309 ps     291-309 ps
Ungated registers                    913-1065    594-744 ps     594-757 ps
Tag store registers (gated)          914-1040    709-929 ps     670-791 ps
Dispatch registers (gated)           879-1033    735-924 ps     665-811 ps
Setup after repair                   not run     +0.2 ps        +0.0 ps
Hold after repair, scan_en at 0      not run     -302 ps        -143 ps
Hold buffers                         stopped     2,177          3,525
===================================  ==========  =============  =============

The third tree is the one that was routed. The gated registers now arrive
about 60 ps after the ungated ones on average, but the ungated registers
alone spread over 160 ps, against 50 ps in the slice. The worst hold path
that repair could not close runs from a queue control register into the scan
input of a dispatch register (``dsp_tag[5]``), whose gate drives 16
registers without a tree below it. The next tree must build a tree under
every gate or do without gates, as the slice does.

The global route of the second tree stopped at the slice pins::

    [ERROR DRT-0073] No access point for u_slice0/ack[0] (sf_slice).

The slice's VSS straps on M5 end 5 nm past its north edge, and the abstract's
obstructions, drawn around them, covered the north pins. The view script now
clips the obstructions to the outline, and the top was floorplanned and placed
again with the clipped abstract.
