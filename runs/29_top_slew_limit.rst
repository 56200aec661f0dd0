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

The detailed route then ran its 40 iterations in 49 minutes on 12 threads
(23.2 GB at its peak) and ended with one short on M6::

    iteration   0      1     2    3    4    5   10   20   30   33 .. 40
    violations  31627  5763  4612 438  129  77   23   19   12   5 to 1

    violation type: Short
        srcs: net:net24167 inst:u_slice2
        bbox = (361.3970, 14.4000) - (361.4880, 14.4320) on Layer M6

The marker files of every fifth iteration of run 28 were still in the
report folder (``5_route_drc.rpt-45.rpt`` and ``-50.rpt``, written at
06:16 and 06:18). All seven of its violations lay on M6 at the slices'
inner edges, x = 361.488 um (east edge of ``u_slice0`` and ``u_slice2``)
and x = 371.112 um (west edge of the mirrored ``u_slice1`` and
``u_slice3``): six shorts of a top wire with the slice's obstruction, most
3 nm deep and one track wide, and one spacing violation to the obstruction
beside ``sched[55]``. The abstract blocks M6 up to the slice edge itself,
and the router left top wires a few nanometres inside it, which it then
could not move. Run 29's one short is of the same kind.

Not run, at the time of writing: finishing, extraction and ``signoff``
of the top of run 29, and the checks on its netlists.
