=====================================
Run 14: first whole sign-off runs
=====================================

1. Slice
========

``signoff run signoff/sf_slice.toml --record`` ran whole on the routed slice
of run 13 (commit 0ef1049 for the layout, the figures are in
``runs/signoff.csv``). The function and logic checks pass: bench, coverage
(100 % of lines and branches), mutants (27 of 30, 19 of 20), gate-level
simulation of the synthesized and the final netlist, size, equivalence,
the final netlist against the RTL, structure and crossings. So do placement,
macros, grid, power, corners, parasitics and the constraint checks. Its
lines read::

    FAIL  gatesim      20 of 21 items passed, 927 s
            fail pending/*: nothing fails under the pending row sf_slice:gatesim: remove the row

A FAIL of that kind only says that the old pending row had to go. The misses
of the layout are listed below, each in ``signoff/pending``.

==============  =======================================  ====================
Check           Figure                                   Limit
==============  =======================================  ====================
routing         58,455 router violations                 none
drc             6,646 markers beside stock classes       none
lvs             263 shorts                               none
slack           setup -129.3 ps (SS), hold -16.1 ps (FF)  0
clocks          port skew 63.7 ps, clock slew 66.0 ps    50 ps, 60 ps
electrical      292 pins over slew at SS, worst 705 ps   320 ps
ir              0.547 % VSS, 0.520 % VDD                 0.5 %
==============  =======================================  ====================

The slice draws 86.6 mW in the workload, 54.8 mW of it in the SRAMs. Its
clock arrives at 371 ps at the slow corner. It has 38,044 cells after
synthesis and 49,937 placed, at 59.2 % utilization.

2. Top
======

The top ran whole twice, without a routed layout: first before the routed
slice's views existed, then with them. The bench, coverage (100 %), mutants
(27 of 30, 18 of 20), size and the simulation of the synthesized netlist
pass. Every check that needs the top's final database or netlist stays open
with the reason that the top was not routed (run 13)::

    error run: files.odb: there is no file build/sf_core/final.odb

3. Not run
==========

The project's own checks ran on the slice with its tree and the placed top
(scan shift, four-state, loop on the netlists) and on the trees of both
levels (SLVT, utilization, channels, flat timing and clock levels on
placement estimates). None ran on a routed top, which does not exist yet.
