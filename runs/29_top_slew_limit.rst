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

The finishing stage ran without ECO or swap passes (the top skips both
for now), and ``signoff run signoff/sf_core.toml --record -j 12`` judged the
result in 23 minutes:

    SIGNOFF FAIL sf_core (not signed off): 21 passed; failed: equiv, rtl,
    levels; open: routing, drc, slack, clocks, electrical

================  ======  ====================================================
Check             State   Figure
================  ======  ====================================================
lvs               pass    no shorts, 0 of 76,397 nets open, the slices traced
                          to their pins
ir                pass    2.41 % on VSS, 1.74 % on VDD at the schedule table
                          ``u_table0`` (share 2.5 %)
routing           open    one short on M6 at ``u_slice2``'s inner edge
drc               open    M4.W.3 at 3,605 places, M9.W.5 at 62 (the 8.0 um M9
                          straps against a 2.0 um maximum width)
slack             open    -174.3 ps setup at SS (190 endpoints), -153.8 ps
                          hold at SS and -138.0 ps at FF (794 endpoints)
clocks            open    port registers 108.5 ps from the mean at SS, clock
                          slew 158.6 ps at TT
electrical        open    588 pins over the slew limit at SS, worst 729 ps at
                          the egress merge's inputs from the slices
equiv             fail    16 slice ``scan_in`` pins, gated with ``scan_en`` in
                          layout and not in the RTL
rtl               fail    163 registers: synthesis recoded the AHB slave's
                          phase register; and the slice ``scan_in`` pins
levels            fail    only because its pending row had to go
================  ======  ====================================================

``make check-ir-sum`` adds the two levels at 0.63 V: VSS 20.14 mV,
3.20 %, 1.24 mV over the 3 % limit; VDD 15.42 mV, 2.45 %. The pending rows
for lvs and levels are removed, and rows for equiv, rtl and the IR sum are
added.

Not run: ECO and swap passes on the top, flat timing, clock levels, the
scan shift, four-state and loop simulations on the final netlists, the
pin trace and the bus plan check.
