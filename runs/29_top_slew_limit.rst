==========================================
Run 29: top with a slew limit on every pin
==========================================

Run 29 built the top again from synthesis with the flow of commit 65ce54b,
whose constraints set the library's 320 ps slew limit on every pin, on 12
threads against the slice views of run 28.

The limit changes repair from placement on. Repair after global placement
inserted 4,928 and then 5,202 buffers, and repair after detailed placement
5,064 buffers in 1,767 nets over the limit. After the tree, hold repair
inserted 4,456 and 2,422 buffers. The global route after the tree again
had no overflow::

    Total          5203530       1482280           28.49%             0 /  0 /  0
    worst slack max -209.82
    worst slack min -152.36
    tns max -4959.62

============================  ============  ============
Worst paths at global route   Run 28        Run 29
============================  ============  ============
Schedule word to the slices   -146.8 ps     -88.9 ps
``ahb_hready`` to the AHB     -87.0 ps      -209.8 ps
registers
Scan links, egress merge to   -130.8 ps     -152.4 ps
queue control (hold)
Setup TNS                     -3,328 ps     -4,960 ps
============================  ============  ============

The schedule word improved by 58 ps, but the worst setup path now runs
from ``ahb_hready`` to the AHB registers, 123 ps worse than in run 28. The
input's budget counts from the mean register (834.9 ps at SS on this
path), while the capturing register ``_78173_`` is clocked at 745.7 ps,
and seven hold buffers of about 40 ps each stand on the path, three of
them on the input's trunk ahead of its fan-out buffer::

    ahb_hready (in)                  550.0 external   1387.5
    input21953/Y (BUFx2_SL)                            1413.3
    hold41454/Y  (BUFx2_R)                             1453.3
    hold43488/Y  (BUFx2_R)                             1490.6
    hold43530/Y  (BUFx2_R)                             1539.7
    fanout28328/Y (BUFx12f_SL)                         1572.0
    ...                                                1904.2  -209.8 slack

The hold repair after the tree placed them for the input's later-clocked
registers, on a trunk that its earlier-clocked ones share, so the spread
of the AHB registers' clocks, not the slew limit, sets this path. The hold
misses are scan links again, between the egress merge registers in
the south band and the queue control, whose clock branches differ by more
than 100 ps. Neither was repaired at global route, since the top's route
stage runs no repair.

Not run: the detailed route of run 29 was still running when this record
was written, and nothing after it.
