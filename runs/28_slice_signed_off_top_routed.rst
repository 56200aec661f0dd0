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
