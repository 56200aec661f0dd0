========================================
Run 28: slice signed off, top routed
========================================

Run 28 used the flow of commit 9eb5f2c. The slice's stages from global
route to the ECO were kept from run 26c (see run 27), and its swap stage,
finishing and views were run again on 12 threads. The top was built again
from its tree against those views, on 12 threads.

1. Slice
========

The swap stage ran in func, shift and func (``make swap-slice``)::

    pass 1 (func)   67 cells changed flavor   setup +2.5 ps   hold +1.4 ps
    pass 2 (shift)   2 cells changed flavor                   hold +2.0 ps
    pass 3 (func)    2 cells changed flavor   setup +2.0 ps   hold +2.0 ps

``signoff run signoff/sf_slice.toml --record -j 4`` then passed every
class::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==============================  ==================  ==================
Check                           Run 26c             Run 28
==============================  ==================  ==================
Setup, func, SS                 -13.0 ps            +2.3 ps
Hold, func and shift, FF        -5.0 ps             +2.1 ps
Port register skew, SS/TT/FF    50.2 and 51.3 ps    44.6, 46.9 and
                                over at TT and FF   48.3 ps
Clock slew, TT                  54.0 ps             52.7 ps
IR drop, VDD and VSS            0.461 and 0.462 %   0.461 and 0.462 %
Routing, DRC, LVS, electrical   pass                pass
==============================  ==================  ==================

The worst setup path now runs from ``far_wr_data[114]`` to
``wr_data_q[242]``, and the worst hold path from ``far_wr_buf[17]`` to
``wr_buf_q[49]``, both lane inputs whose budgets leave a window of about
20 ps between setup and hold at the port registers. The pending rows of
the slice for slack and clocks are removed.

Not checked: a clean build repeats the slice's global route, detailed
route and ECO, whose results on other thread counts have not been
compared with those of run 26c.

2. Top
======

The top was built again from its tree against the slice views of run 28,
with the tree's inner nets routed from M5. Its global route had no
overflow, -146.8 ps setup and -130.8 ps hold on the global routes, as in
the trial of run 27. The detailed router then ran on 12 threads with no
limit on its iterations. Its violations after each iteration::

    iteration   0      1     2    3    4    5   10   15   20   25   30   35 .. 57
    violations  31129  5531  4366 471  240  98   27   26   33   23   10   7 to 14

From iteration 35 on, 6 shorts and one spacing violation on M6 stood.
Iterations 0 to 2 took 14, 14 and 9 minutes and most later ones under a
minute. Iteration 58, which started 87 minutes into the run, ran on one
thread for 15 minutes without finishing, and the run was stopped. The
router keeps its result in memory until it ends, so no database and no
marker file exist, and where the seven violations lie is not known. The
lanes of the middle channel and the slices' M6 supply pins, which meet the
top's M6 straps there, are the first places to look.

The router now stops after iteration 40 and writes its database and
markers (``DETAILED_ROUTE_END_ITERATION``), and the top's ECO rounds are off
until it routes clean, because each round's route would run through the
same iterations again.

The schedule word reaches the slices from one INVx4 per bit over about
600 um, 98 fF with 1.8 ns of slew at the slice pin, and costs the worst
setup path. No repair buffered it, because the slice models give their
input pins no slew limit, so the only limit on the net is at its driver,
where the slew is 163 ps. On run 27's tree with the placement estimates,
``set_max_transition 320`` on the design made repair find 307 pins over the
limit and insert 634 buffers in 302 nets. The path to ``u_slice3/sched[47]``
read +41.1 ps on those estimates before and +210.4 ps after, where the
global routes without the limit gave -146.8 ps. The top's constraints now
carry the limit, and the top is being built again from synthesis (run 29).

The lane check passes on the placed top of run 26 (656 lane nets per row,
each a swap of two neighbouring tracks, 2,624 fwd_ and far_ pins).

3. Not Run
==========

Extraction, ECO, finishing and ``signoff`` of the top; flat timing, the
clock levels and the IR sum; the simulations on the final netlists; the
bus plan check and the pin trace on a routed top.
