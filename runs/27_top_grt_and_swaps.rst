==================================================
Run 27: top global route, flavor swaps in the slice
==================================================

Run 27 started from the slice of run 26c and the top of run 26. It changed
the global router's capacity model of M7 at the top and added a stage after
the slice's ECO that changes cell flavors only. The flow is that of commit
2303b2b, and of commit 9eb5f2c for the second top route and the swap stage
in three modes.

1. Top Global Route
===================

1.1 Cause
---------

The top's global route of run 26 overflowed by 1,222. Of that, 600 lay in
six M7 columns over the south row, each over its whole length of 101
routing cells with a capacity of 4 and a usage of 5. The router's own
account of M7 showed why::

    Layer     Direction    Resources     Resources    Reduction (%)
    M7         Vertical      1362884       1362884          0.00%

M7 has 8.9 tracks in a routing cell of 0.57 um, and the slices cover 77 %
of the die, yet the router offered little more than half of the layer's
tracks. OpenROAD's global router halves the capacity of a "transition
layer", one whose default via is wider than 0.8 of its pitch, in every
routing cell where the layer below is obstructed, to leave room for the fat
vias it expects there. The slice abstract obstructs M6 over the whole
slice, so M7 kept 4 tracks over every slice, where in fact no via can land
at all. Where five column nets met in one column, the router had nowhere
to go, since M7 is the only layer over a slice, and its detours made most
of the remaining overflow: 523 on M3, 132 on M5 and 432 on M6 are segments
inside the slices' outline, where those layers have no capacity (the 411
routing cells of capacity 0 at the slice edges of run 26 are these).

1.2 Fix
-------

``flow/scripts/global_route.tcl`` now doubles M7 with a negative layer
adjustment and halves it again, by region adjustments, in every routing
cell outside the blocks that obstruct M6. The regions follow the router's
own rounding of the blocks to routing cells (9 regions at the top). The
size of a routing cell is a setting (``SF_GRT_TILE``), checked once the
router has laid its grid: run on the same database with 0.54 um the stage
stops with::

    [ERROR FLW-0956] Routing cells are 0.57 um, the regions of M7 assumed 0.54 um.

1.3 Results
-----------

The table gives the global route of the top after its tree and hold repair.
The first column is run 26, the second the same tree routed again with the
new capacities, the last two the top of run 27, built against the slice
views of run 27.

=====================  =========  ============  ==========  ==========
Figure                 Run 26     Run 26 tree,  Run 27      Run 27,
                                  new M7                    clock from
                                                            M5
=====================  =========  ============  ==========  ==========
Overflow               1,222      0             0           0
M7 resources           1,362,884  2,208,760     2,208,760   2,208,760
Wire length (um)       1,050,051  974,067       969,149     963,110
Route time             25:46      2:57          about 4     4:20
Setup at SS (ps)       -1,024.6   not timed     -225.0      -146.8
Hold at FF (ps)        -289.4     not timed     -196.5      -130.8
Setup TNS (ps)         -207,788   not timed     -10,670     -3,329
=====================  =========  ============  ==========  ==========

Without the overflow the corridors route: the middle channel and the row
channel, whose tracks the corridor report counts 90 to 99 % taken by nets
that can cross nowhere else, took every net without overflow. The
specification's conclusion that the far egress pieces need fewer bits or a
larger outline rested on the overflow of runs 24u to 26 and is withdrawn.

The worst setup paths of the first run 27 route ran from the schedule word
registers in the west end to the slices' ``sched`` pins. Their clock came
late, at 974 ps at SS for ``u_schedule.sched[46]``, because the router had
taken the tree's inner nets down to M2 while the tree was built for the
resistance of M5 (``set_wire_rc -clock -layer M5``). With the top's
``MIN_CLK_ROUTING_LAYER`` at M5, which the stage now applies to the tree's
inner nets, the same register's clock came at 833 ps and the worst setup
path improved by 78 ps. The schedule word nets themselves are still driven
by one INVx4 each over about 600 um (98 fF, 1.8 ns of slew at the slice
pin), which the repair after the tree did not buffer on placement
estimates. The worst hold misses are scan links between the egress merge
registers and the queue control (-130.8 ps) and the first schedule
register's scan input (-123.4 ps), left to the ECO stage.

.. image:: 27_top_grt.png
   :width: 100 %

2. Slice Flavor Swaps
=====================

Run 26c ended at -13.0 ps setup and -5.0 ps hold because the ECO's second
round routed its changes again, and the new wires took back the margin it
had repaired. The cells of one size in the three flavors of the library
differ only in their implant layers, so a change of flavor needs no new
wire. ``flow/scripts/eco_swap.tcl`` runs after the ECO on its extracted
parasitics and:

- moves a port register's clock leaf one flavor faster or slower where the
  register lies more than 46 ps from the mean (one leaf, 51.3 ps at FF in
  run 26c),
- makes cells on the worst path to each setup endpoint under 2 ps one
  flavor faster, and those on each hold path one flavor slower,
- where the path is used up, tries the endpoint register one flavor
  slower, then its clock leaf, and keeps a swap only if no check at any pin
  of the registers concerned falls under its margin or further under it.

It refuses any change but the flavor; with a size change added to a copy of
the stage, it stopped with::

    [ERROR FLW-0977] Swap stage changed hold9262 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R.

On run 26c's database the stage read -13.0/-5.0 ps, as sign-off had, and
ended at +2.5/+1.4 ps with 67 cells swapped. ``signoff run
signoff/sf_slice.toml --record -j 6`` on the result (run 27) read:

===============================  ===================  ==================
Check                            Run 26c              Run 27
===============================  ===================  ==================
Setup, func, SS                  -13.0 ps (27)        +3.0 ps
Hold, func, FF                   -5.0 ps (23)         +1.5 ps
Hold, shift, FF                  -5.0 ps (28)         -2.2 ps (2)
Port register skew, FF           51.3 ps (2 of        48.3 ps
                                 2,032)
IR drop, DRC, LVS, electrical    pass                 pass
===============================  ===================  ==================

The swaps had timed func only. The two shift misses run from ``scan_en`` to
the scan enable pins of ``wr_data_q[122]`` and ``wr_data_q[121]``, whose
leaf ``clkbuf_leaf_313_clk`` comes 73 ps after the mean through a long
input wire. The stage now runs three times, in func, shift and func, each
with that mode's constraints alone. On the same database the shift pass
fixed both pins with two swaps and the last func pass ended at +2.0 ps
setup and +2.0 ps hold. The signoff run of that slice is run 28.

3. Not Run
==========

Nothing of the top was routed in detail in run 27. The slice's stages
from the global route to the ECO were kept from run 26c when
``global_route.tcl`` changed, since the changes only act with
``SF_GRT_BLOCK_LAYER`` and ``SF_GRT_SHADOW_LAYER``, which the slice does not
set; a clean build runs them again.
