=================================================
Run 03: slice floorplan and global placement
=================================================

1. Floorplan
============

The slice is a band of 96 rows (25.92 um of core) in a die of
642.384 x 26.208 um. With 31,372 cells and scan flops the standard cells and
SRAMs cover 7,991 um2 of the 16,628 um2 core, which is the 48 % starting
utilization of the specification. A band of 23.76 um would have been 55 %
full with the top outline fixed at 5:1, so the next height on the 2.16 um
lattice was taken. The 4.3 um under the SRAMs is therefore left to rows.

The SRAM groups follow the floorplan: groups 0 and 1 at the west end, groups
2 and 3 at the east end, each an MY and an R0 macro facing a channel of
25.92 um, which holds the two cell stores of the group (1,012 flops).

2. Attempts
===========

The table below lists the attempts and what each one found. The gate is
``make place-slice`` and the check is ``make check-floorplan``.

=======  ===========================================  ==========================================
Attempt  Failure                                      Fix
=======  ===========================================  ==========================================
a        scan swap stopped at the first flop          each flop is made anew as SDFH
b        gate: 5,774 supply pins of buffers open,      ``global_connect`` after global
         row 0 VSS rail open at the die edge           placement, core one row above the die
c        check: 222 supply pins on M1 and M2,          core inset 0.432 um east and west,
         SRAM tops 0.03 um below the core edge         SRAM tolerance of one M4 pitch
d        check: 87 cells on SRAM edges after global   cells judged once on rows, rows always
         placement
=======  ===========================================  ==========================================

In attempt a, ``swapMaster`` refuses a master with more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

In attempt b, the grid generator removed every via of the lowest VSS rail,
which lay on the die edge, so the taps and end caps of row 0 were open::

    [WARNING PDN-0195] Removing 17820 via(s) between M1 and M2 at (320.7600 um, 0.0010 um) for VSS
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_1012/VSS at location (25.002um, 0.000um).

In attempt c, the rails that reached the east and west die edges became M1
and M2 supply pins beside the M6 pins that the specification allows.

3. Result
=========

The figures below compare attempt b, the first complete global placement,
with attempt d.

=================================  ==========  ==========
Figure                             b           d
=================================  ==========  ==========
Utilization after placement        49.1 %      48.9 %
SLVT share                         13.9 %      13.9 %
Scan chains                        4 x 2,057   4 x 2,057
Overflowed routing tiles (RUDY)    7.3 %       7.5 %
Top 0.5 % congestion (RUDY)        1.23        1.25
``make place-slice``               FAIL        PASS (5 of 5)
``make check-floorplan``           not run     PASS (10 of 10)
=================================  ==========  ==========

The congestion estimate stays above 1.2 in the top 0.5 % of tiles, and the
placer ended without reaching its routability target (``GPL-0089``). Where
those tiles lie, and whether global routing overflows there, was not judged
in this run.

4. Not checked
==============

The RTL changed several times during these attempts, so each attempt was
synthesized anew and the figures belong to slightly different netlists.
