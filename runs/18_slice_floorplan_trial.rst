=====================================================
Run 18: slice SRAM groups per quarter, top congestion
=====================================================

1. Slice: one SRAM group in each quarter
========================================

The slice of run 13 overflowed its global route by 61,012, over its inner
SRAMs, where only M6 crosses the macros horizontally. Its groups stood two at
each end. A trial moved them into the quarters whose columns hold their
inputs' pins: group 0 at the west end, group 1 at the west edge of quarter 1,
group 2 at the east edge of quarter 2 and group 3 at the east end. The fences
follow the SRAMs, so only the group origins in ``flow/sf_slice/macros.tcl``
changed.

Both floorplans were placed with the flow of run 13 and then routed globally
in a scratch run on their placed databases, with the same settings for both
(M2 to M6, 0.25 adjustment, five congestion iterations, no clock tree):

====================  ==========  =========  =========  =========  ============
Floorplan             Overflow    M2         M4         M6         Wire (um)
====================  ==========  =========  =========  =========  ============
Groups at the ends    55,762      21,569     22,357     7,770      657,619
Group per quarter     39,732      12,366     20,793     4,885      566,328
====================  ==========  =========  =========  =========  ============

With a group per quarter the horizontal layers were 62 to 65 % used, M3 35 %
and M5 14 %. Counting for every SRAM the nets whose pin boxes span its x
range gave these crossings:

======  ==========  ======  ==========
SRAM    Crossings   SRAM    Crossings
======  ==========  ======  ==========
0       113         4       556
1       500         5       360
2       503-545     6       425-440
3       576         7       164
======  ==========  ======  ==========

Over an SRAM the band has about 430 horizontal tracks: M6 over the 21.6 um
macro and the 4.3 um of rows below it. With groups at the ends 840 to 1,050
nets crossed each inner SRAM. The groups per quarter cut the overflow by
29 % and the wire by 14 %, but four SRAMs are still crossed by more nets than
there are tracks: in a 26.2 um band with 21.6 um SRAMs, routed on M1 to M6,
the slice is short of horizontal capacity (review R5). The change is taken
into the flow for run 19, because it removes overflow and wire at no cost;
it does not close the slice's routing.

2. Top: congestion and the worst setup path
===========================================

On the routed top of run 15 (``grt.odb``), 4,633 top nets have global-route
guides on M2 to M6 inside the slice outlines, most of them from the flat
logic of the west end and the bands and 254 from ``u_queue_ctrl``. The nets
that cross a slice north to south need M7, whose pitch of 0.064 um gives
about 140 tracks per 10 um of slice length after the straps; counted from
their pin boxes, the crossings stay at or below about 140 per 10 um along
most of the slices.

The worst setup path of run 16 starts at ``u_ahb_regs.lock_limit[2]``, whose
clock arrives at 1,131 ps behind the AHB clock gate, and ends at
``g_port[1].u_queue_ctrl.timer_expire``, whose clock arrives at 877 ps:
254 ps of skew against the path, and about 1.35 ns of buffers and compare
logic across the strip. The candidates are a balanced tree below the AHB
gate, a copy of ``lock_limit`` registered near each port (an RTL change
that would need this report as its reason), or a multicycle path with a
proof. None has been made yet.
