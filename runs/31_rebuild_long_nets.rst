=================================================
Runs 31 and 32: both levels rebuilt, long nets
=================================================

The build machine was replaced between sessions, so no database of an
earlier run was left. Both levels were built again from a clean build
folder with the flow of commit 520adec (the slice's flow is that of runs 28
and 30).

Slice, run 31
-------------

``make views-slice`` on 10 threads, from synthesis to the views. Each stage
repeated the recorded runs: the global route read -12.97 ps setup and
-6.07 ps hold at no overflow (run 26), the detailed route ended clean in
27 minutes at a peak of 20.1 GB, the ECO's first round read -17.4 ps setup
and -10.4 ps hold (run 26b), and the swap stage ended at +2.0 ps setup and
+2.0 ps hold. ``signoff run signoff/sf_slice.toml --record -j 3`` gave::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with the same figures as runs 28 and 30 (``runs/signoff.csv`` did not
change: 2.271 ps setup, 2.062 ps hold, 39,637 cells after synthesis).

Top, run 31: long nets buffered after the tree
----------------------------------------------

The top was placed on 5 threads beside the slice, with the slice's early
views. Its placement repeated run 30: the clock balance read the same
figures (registers from 704.2 to 876.1 ps before it, 785.4 to 842.9 ps
after three passes and 1,916 delay cells).

Two changes were tried after the tree, each aimed at a cause found in runs
29 and 30:

* Every net longer than 100 um was buffered along its wire
  (``repair_design -max_wire_length 100``). The nets from the slices' far
  egress pins to the egress merge run up to 183 um with no buffer; on the
  placed top their ``D`` pins stood at the slew limit (320.7 ps at
  ``g_port[3].u_egress_merge.merged_data[57]``), so no repair had touched
  them, and routed they read 729 ps (run 29). The step found 662 long
  wires and inserted 698 buffers.
* Hold repair could use 30 % of the instances as buffers instead of the
  resizer's 20 %, at which run 30's shift pass had stopped.

After the tree, on placement estimates, the top read::

    first hold pass:  11,812 endpoints, 12,706 buffers (RSZ-0064)
    shift hold pass:   1,437 endpoints,  3,163 buffers, no buffer limit
    func:  setup -91.2 ps (u_ahb_regs.ahb_hresp from ahb_hready),
           hold -24.1 ps at 47 endpoints, all SI pins
    shift: hold met (+1.1 ps)

The far egress flops no longer missed hold there (run 30: 531 of 600 misses,
-83.7 ps). The global route, however, was worse than run 30 on every
figure:

=========================  ============  ============
Global route               Run 30c       Run 31
=========================  ============  ============
Overflow                   0             151
Worst setup                -165.8 ps     -229.8 ps
Setup TNS                  -2,095 ps     -13,079 ps
Worst hold                 -81.9 ps      -164.0 ps
Hold endpoints             not counted   1,603
=========================  ============  ============

The overflow lies in routing cells over ``u_slice2`` and ``u_slice0`` near
their inner ends, where no horizontal layer has capacity, on nets such as
``fwd_out_valid[25]``, ``g_port[6].u_egress_merge.out_data[5]`` and the
balance's clock delay nets. The new buffers were legalized off their wires
by up to 31 um, and the nets that reach them then cross the slices. At
global route the capture clock of the egress merge came to about 1,080 ps,
so 501 of the 1,603 hold misses are again at its ``D`` pins, with 766 at
the queue control.

.. image:: 31_top_grt.png

The run was stopped after its global route. Both settings are now unset in
``flow/sf_core/config.mk`` (the code stays, guarded by the variables), and
the far egress nets' slew is left to the ECO round, which repairs slew on
the routed wires.

The setup miss at the AHB slave has the cause that run 29 found. The input
budget of ``ahb_hready`` starts at the registers' mean arrival (803.8 ps),
while the 5 % early derate brings the capture clock of the earliest AHB
register to 707.5 ps; three hold buffers on the input's trunk, placed for
its later-clocked registers, add 130 ps to every branch. The input leaves
the path about 300 ps, and it took 392.

Top, run 32: run 30's tree again, detailed route and ECO round
--------------------------------------------------------------

With both settings unset, ``make final-core`` on 12 threads (flow of
commit a1561a2) rebuilt run 30's top from its tree. It repeated run 30c
exactly: the same clock balance, 12,663 hold buffers in the first pass and
the shift pass stopped at the resizer's buffer limit (RSZ-0060), and a
global route with no overflow at -165.81 ps setup, -2,095 ps TNS and
-81.93 ps hold.

The detailed route ran its 40 iterations in 51 minutes at a peak of
25.1 GB and ended with the same three M6 shorts as run 30, at the same
coordinates::

    violation type: Short
        srcs: net:net23556 inst:u_slice1
        bbox = (371.1120, 113.4720) - (371.1150, 113.5040) on Layer M6
    violation type: Short
        srcs: net:fwd_out_valid\[21\] inst:u_slice2
        bbox = (361.3970, 15.1680) - (361.4180, 15.2000) on Layer M6
    violation type: Short
        srcs: net:fwd_out_src\[109\] inst:u_slice3
        bbox = (371.1820, 18.8160) - (371.3070, 18.8480) on Layer M6

Read against the slice's abstract, the second lies 21 nm and the third
125 nm past the inner end of the M6 pins ``fwd_out_valid[5]`` and
``fwd_out_src[13]``, which are 70 nm deep; the first is a 3 nm piece of
M6 at the height of the 84 nm deep M4 pin ``far_wr_data[14]``, where the
slice has no M6 pin. The likely cause, not yet shown, is that the pins
are too short for the router's via pads and line ends. In the slice's GDS,
912 of its 921 inner-edge pins have no other shape on their track within
0.3 um of the edge; the other nine have one from 0.2 um on. That leaves
room for pins of 0.15 um, or for an abstract that opens the pin tracks to
that depth.

.. image:: 32_top_routed.png

Extracted after the detailed route, before the ECO, the top read -236.9 ps
setup, -5,971 ps TNS and -96.3 ps hold. The ECO round then buffered 293
nets for slew (321 buffers), enlarged 42 clock buffers over 75 ps of clock
slew, resized 185 cells for setup (149 endpoints) and inserted 4,093 hold
buffers for 3,341 endpoints (RSZ-0064: not all within margin), 11,986
cells and 22,720 nets in all. Its marker step reported no net routed
again; whether the three marked nets were already among the changed nets
was not checked.

The ECO's detailed route of the 22,720 changed nets began at 145,842
violations after its first iteration (the full detailed route: 32,838),
at up to 27.7 GB. Its second iteration left 20,263 violations and then
stopped on a pin without access points (DRT-1231,
``g_port[3].u_queue_ctrl.dsp_tag[3]$_DFF_P_/D``). The stage ran the round
again with that pin listed, as it is written to do; the second attempt
was in its first iteration (31,774 violations at 30 %) at landing. Its
result, the finishing stage and the top's sign-off are not recorded here.

Next for the top
----------------

* Inner-edge shorts: pins of 0.15 um at the slices' inner edges, or an
  abstract that opens the pin tracks to that depth where the slice's GDS
  has no other shape, each checked against the slice's GDS.
* Hold after the tree: the far egress nets need buffers in the channels
  that carry them, not along their Steiner wires over the slices; the
  shift pass needs more than the resizer's 20 % of buffers without
  crowding the corridors again.
* AHB inputs: a budget that allows for the early derate of the top's
  800 ps tree, or hold buffers at the branches rather than on the trunk.
