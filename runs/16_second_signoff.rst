=====================================
Run 16: whole sign-off of both levels
=====================================

1. Slice
========

``signoff run signoff/sf_slice.toml --record`` ran whole again on the
unchanged slice of run 13, with the pending rows of run 14, so that the
top's check of its levels reads a current run of the slice. It took 17.5
minutes and ended::

    SIGNOFF OPEN sf_slice (not signed off): 20 passed; open: routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every open check is one of the rows of run 14 in ``signoff/pending``, with
the same figures: 58,455 router violations, 6,646 DRC markers, 263 LVS
shorts, setup -129.3 ps at SS and hold -16.1 ps at FF, port skew 63.7 ps and
clock slew 66.0 ps, 292 pins over the slew limit, and an IR drop of 0.547 %
on VSS and 0.520 % on VDD. The recorded figures in ``runs/signoff.csv`` did
not change.
