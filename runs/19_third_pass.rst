=====================================
Run 19: third pass of both levels
=====================================

The machine was replaced before this run and the build folder was lost with
it, so both levels were built again from synthesis with ``make``, with the
changes of runs 17 and 18 and a new top tree. Flow of commit 71af271; RTL
unchanged since commit dc00f38.

Changes in this pass, each with the report that called for it:

* The slice's SRAM groups stand one in each quarter (run 18).
* The slice abstract writes its supply pins in 5.4 um pieces, and the top's
  M9 straps are 8.0 um wide, with the feed points written again from the new
  grid (run 17).
* The top's tree clusters at most 6 registers within 15 um under a leaf
  buffer, and a clock gate with more than 8 registers is split into clones
  that clock nearby groups (section 3).

1. Slice
========

Synthesis gives 38,052 cells, as before. The slice's floorplan check passes
on the globally placed slice with the SRAMs at x = 3.7, 62.7, 160.6, 219.6,
406.0, 465.0, 566.2 and 625.2 um. The stages took:

==========================  ============  ====================================
Stage                       Time          Result
==========================  ============  ====================================
Placement and repair                      setup +0.2 ps at SS, ideal clock
Clock tree                  7 min 25 s    setup -140.8 ps (``ack[15]`` output)
Global route                              44,992 overflow (61,012 in run 13),
                                          631,565 um, setup -148.0 ps,
                                          hold -9.9 ps
Detailed route, 2 passes    1 h 16 min    54,161 violations (58,455 in run
                                          13), 523,650 um, peak 19.2 GB
==========================  ============  ====================================

The global route by layer:

==========  ==========  ==========  ==========
Layer       Resource    Demand      Overflow
==========  ==========  ==========  ==========
M2          335,168     245,647     13,683
M3          460,914     190,720     1,176
M4          370,492     244,082     21,949
M5          366,980     50,209      1,251
M6          271,125     166,196     6,933
Total       1,804,679   896,854     44,992
==========  ==========  ==========  ==========

The picture ``19_slice_routed.png`` (``make pictures-slice``) shows the
overflowing routing cells over the six inner SRAMs and none over the two
outer ones.

``signoff run signoff/sf_slice.toml --record`` then ran whole in 25 minutes::

    SIGNOFF OPEN sf_slice (not signed off): 20 passed; open: routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

==============  ==================================  ==================
Check           Run 19                              Run 16
==============  ==================================  ==================
routing         49,085 violations                   58,455
drc             2,536 markers beside the stock      6,646
                classes
lvs             304 shorts, one of them VDD to VSS  263
slack           setup -214.0 ps at SS, hold         -129.3 ps,
                -13.3 ps at FF                      -16.1 ps
clocks          port registers 57.1 ps from the     63.7 ps, 66.0 ps
                mean, clock slew 103.6 ps at TT
electrical      573 pins over the slew limit at     292 pins
                SS; four ``scan_out`` ports with
                no buffer
ir              0.66 % VDD, 0.83 % VSS              0.52 %, 0.55 %
power           85.7 mW                             86.6 mW
==============  ==================================  ==================

The new floorplan cut the routing and drc misses but made setup worse: the
worst paths run from the dispatch capture to the ``ack`` registers and out
to the ``ack`` pins of the east columns, now that stages 2 to 4 lie between
groups 1 and 2 rather than between the two ends. The ``scan_out`` item is
new in this version of the electrical check: each slice ``scan_out`` is the
last flop's output, which also drives logic.

2. Pin trace of the routed slice
================================

The pin trace of run 17 was first run on the routed slice, so that its bad
inputs could be seen before the top is routed. Probing the extraction point
by point took 13 ms per pin, about 80 minutes for the slice's 381,156 pins;
it now builds the traced nets as shapes once, cuts them into boxes, and
looks the points up among those. A trace of the slice then takes about
4.5 minutes (extraction 90 s, shapes 100 s, probes 2 minutes) and 1.5 GB.

``make check-trace-fails TRACE_LEVEL=sf_slice`` traced the slice as it is
and then damaged, in 8 minutes 46 seconds::

    reference: FAIL pin trace: 381156 pins of 50683 nets, black boxes
      fakeram7_128x64: 0 nets open, 298 shorts joining 5618 nets,
      0 pins without metal
    damage: M3 cut at (82.701, 13.252)
    damage: bridge lock_limit[0] lock_limit[1] on M4
    damaged: ... 1 nets open, 299 shorts joining 5620 nets ...
    open   net84   2 pieces
    short  2 nets  lock_limit[0] lock_limit[1]

The first version of the bad input bridged two pins whose nets the slice
already shorted, in its largest short of VDD, VSS and 4,969 signal nets;
the target passed on it, although the bridge had changed nothing. The damage
now picks pins whose nets the undamaged trace found whole and apart. The
slice's own lvs is judged by ``signoff``; this trace of the slice only tests
the stand-in.

3. Top clock tree
=================

Scratch trees were built on the placed top of this run with the views of the
slice after its tree, each in its own session, and the clock arrival at every
top scan flop read in the same session (ps, slow corner, placement
parasitics):

===============================  ================  ================  =======
Tree                             Ungated           Gated             Buffers
                                 min / p95 / max   min / p95 / max
===============================  ================  ================  =======
Flow of run 15                   635 / 794 / 885   674 / 902 / 975   886
and level balancing              same              same
6 registers within 15 um         632 / 743 / 805   680 / 849 / 879   1,486
6 within 10 um                   642 / 735 / 821   678 / 829 / 939   1,493
4 within 10 um                   656 / 744 / 884   701 / 897 / 975   2,384
10 within 25 um                  667 / 769 / 869   692 / 873 / 927
6 within 15 um, gates one level  660 / 788 / 838   648 / 848 / 899
up
6 within 15 um, gates split to   632 / 743 / 805   680 / 848 / 874
16 registers
6 within 15 um, gates split to   632 / 751 / 810   668 / 793 / 847
8 registers
===============================  ================  ================  =======

The gated registers came last because a gate stands in for a leaf buffer but
drives more: the schedule table's gate 64 registers, the AHB gates 32 to 40,
every tag gate 10. Hanging the gates higher in the tree loaded the upper
nets and delayed the ungated registers instead. The flow now builds the last
row's tree: 1,486 tree buffers, 292 gates split.

With the views of the routed slice, after the tree's setup repair,
``make report-clock-arrivals`` reads (ps):

=====================  ==================  ==================
Registers              Run 15              Run 19
                       min / mean / max    min / mean / max
=====================  ==================  ==================
Ungated (7,681)        708 / 766 / 919     730 / 789 / 895
Gated, other (4,008)   742 / 839 / 1,161   766 / 837 / 926
Dispatch, gated (256)  775 / 840 / 917     787 / 833 / 913
=====================  ==================  ==================

Setup after the tree's repair was -23.6 ps, at ``u_slice0/slot_start``. Hold
is still not repaired after the tree (``SF_CTS_HOLD_REPAIR = 0``).

4. Top global route
===================

==========  ==========  ==========  ==========
Layer       Resource    Demand      Overflow
==========  ==========  ==========  ==========
M2          591,879     246,616     18
M3          814,812     185,377     6,616
M4          614,896     215,127     9
M5          609,878     75,821      6,017
M6          399,264     93,616      49
M7          917,495     471,110     5,294
Total       3,948,224   1,287,667   18,003
==========  ==========  ==========  ==========

The overflow fell from 48,263 (run 15) to 18,003 and the demand from
1,680,981 to 1,287,667. Timing on the guides was -160.5 ps setup and
-285.1 ps hold, against -684.6 ps and -619.8 ps in run 15.

5. Top detailed route
=====================

Detailed routing ran iterations 0 and 1 on 12 threads in 1 hour 20 minutes
(peak 23.8 GB) and ended with 3,907 violations (13,004 in run 15), none on
M8, which now carries no signal wire:

==============  =====  =====  =====  =====  =====  =====  =====  =====
Violation       M2     M3     M4     M5     M6     V6     M7     other
==============  =====  =====  =====  =====  =====  =====  =====  =====
Short           100    96     118    146    347    17     112    22
End of line     689    91     167    103    63     0      133    0
Spacing         34     244    27     25     12     0      99     2
Cut spacing     0      0      0      0      0      153    0      104
Recheck         476    358    78     45     33     0      0      13
==============  =====  =====  =====  =====  =====  =====  =====  =====

The wire is 743,805 um, 274,853 um of it on M7.

6. Sign-off of the top
======================

A whole run of the top had been killed for memory in runs 16 and 17, in the
drc windows and in lvs. It ran here as two runs side by side: every group
but the decks (``--only project,function,logic,layout,timing -j 6``) into
the default folder, so that flat timing and the own checks read it, and drc
alone (``--only drc -j 4 --out build/signoff_core_drc``), with a watch that
would have stopped it below 4 GB of free memory; free memory stayed at
22 GB or more. lvs was not run again: alone it had been killed at 49 GB
(run 17), and the top's GDS holds the same four slices.

The run without the decks:

==============  ==============================================  ==================
Check           Run 19                                          Run 16
==============  ==============================================  ==================
routing         2,918 violations in the routing check, none     12,238 violations
                on M8
ir              passes: 1.84 % on VSS, 1.66 % on VDD at the     38.13 %, 37.95 %
                worst point (limit 2.5 %)
slack           setup -127.5 ps at SS (egress merge reset of    -650.6 ps,
                output 11 to the merge of output 14, 204        -589.5 ps
                endpoints); hold -267.1 ps at SS, -220.0 ps
                at FF (``scan_in[2]`` to ``u_ahb_regs``)
electrical      484 pins over the slew limit at SS (worst       1,361 pins, worst
                838 ps); 4 placement buffers at 103 fF          1.249 ns
                against 92 fF
clocks          port registers 146.7 ps from the mean arrival   429 ps, 1,111 ps
                at SS (379 of 2,495), clock slew 253.6 ps at
                TT (222 pins)
power           385.3 mW, 358.5 mW of it in the macros: the
                four slices and the two schedule tables
equiv           passes with the 292 split clock gates
==============  ==============================================  ==================

It took 49 minutes and ended::

    SIGNOFF FAIL sf_core (not signed off): 21 passed; failed: ir, record;
    open: routing, slack, clocks, electrical, levels; not applicable:
    frozen, antenna, rebuilt, faults; not run: drc, lvs

ir failed only on its pending row of run 16, since the drop now passes;
the row is gone. record failed because the top's figures have never been
written to ``runs/signoff.csv``: its whole runs were killed, and this run
had no ``--record``. The ir row was removed and a row for record listed,
and the same run was made again with ``--record`` (41 minutes). It gave the
same figures (setup -127.5 ps, hold -267.1 ps), wrote the top's 18 figures
to ``runs/signoff.csv``, and failed only on that record row, which it had
made stale and which is now gone::

    SIGNOFF FAIL sf_core (not signed off): 22 passed; failed: record;
    open: routing, slack, clocks, electrical, levels; not applicable:
    frozen, antenna, rebuilt, faults; not run: drc, lvs

drc alone took 91 minutes beside the other run and ended::

    OPEN  drc  3 of 24 items passed, 5451 s
    note: the deck ran on 194 of the die's 966 windows
    note: 136813 markers lie in 17 rules that stock blocks break too

It found 5,096 markers in 21 rules beside the stock classes: M4 spacing and
bends (464, 488 and 662 markers), M5 vertical spacing (714), M6 bends and
spacing (150, 134 and 390) and fewer of others. Many lie at x = 38.3 to
39.3 um, where the top's wires reach the slices' west pins, the rest in the
congested routing. This is the first drc figure of the top.

The setup path of run 16, ``lock_limit`` to ``timer_expire``, is no longer
among the failing ones: its 254 ps of skew came from the AHB gate, which
now drives no more than 8 registers.

7. Flat timing and the project's own checks
===========================================

``make flat-timing FLAT_FROM=signoff`` on the sign-off netlists and
parasitics of both levels:

======  ======  =========  ===========  =========  =========  ===========  =========
Mode    Corner  Setup WNS  TNS          Violating  Hold WNS   TNS          Violating
======  ======  =========  ===========  =========  =========  ===========  =========
func    slow    -246.1     -142,986.5   2,291      -333.7     -233,371.4   4,637
func    fast    88.6       0.0          0          -255.7     -277,959.1   7,628
shift   slow    1,353.6    0.0          0          -333.7     -236,271.7   4,701
shift   fast    1,680.2    0.0          0          -255.7     -290,776.0   7,992
======  ======  =========  ===========  =========  =========  ===========  =========

The worst setup path runs from ``u_schedule.sched[40]`` into
``u_slice0/g_capture[1].sched_byte_q[8]``, across a slice pin; the top's
run times the slice by its Liberty model and reads -127.5 ps. The worst
hold path is ``scan_in[2]`` to ``u_ahb_regs.request_addr[2]``.

``make check-clock-levels FLAT_FROM=signoff`` (ps, slow corner)::

    top registers      11947  779.0 - 1003.8, mean 848.5
    u_slice0 registers  8282  pin 353.5, 705.2 - 808.1, mean 751.0
    u_slice2 registers  8282  pin 345.8, 693.8 - 796.7, mean 739.6
    FAIL slice insertion: 454.6 ps, budget 400 ps
    FAIL skew inside a slice: 102.9 ps, budget 60 ps
    PASS slice clock pins: spread 7.6 ps, budget 20 ps
    FAIL top insertion: 1003.8 ps, budget 750 ps
    FAIL top against slice registers: +101.7 ps, budget 20 ps
    FAIL skew between levels: -255.4 ps over 6632 register pairs
    FAIL port registers: +221.4 ps from the mean, budget 30 ps

The top's registers are now 101.7 ps late on the slices' registers rather
than 138 ps (run 16), and they spread over 225 ps rather than 538 ps. The
tree was balanced against the slice views after the slice's tree, whose
insertion is shorter than that of the routed slice; the next pass should
balance the slice clock pins against the routed slice's insertion.

The other own checks on the run 19 databases:

* ``make check-sim``: scan shift passes through 21 chains (45,041 flops,
  longest 2,389, 2,453 shift cycles); no control output is unknown after
  reset (88 outputs and 7 register reads over 69 cycles); the loop is 14
  cycles on the final netlists (limit 16).
* ``make check-phys``: SLVT 8.1 % slice, 11.6 % top, 8.9 % core; north band
  53.4 %, south band 29.5 % (limit 55 % for the bands), west end 33.3 %,
  channels 55.6, 53.2 and 48.7 %, which the limit does not cover; channels
  4.32 um wide. All pass.
* ``make check-bus-plan``: fails with 1,037 top wire and via shapes over the
  slices on layers other than M7 (13,484 in run 15), none on M8; the slice
  pins' nets are all routed, with no station and no feedthrough.
* ``make check-trace-fails`` on the top: the reference trace finds 492,894
  pins of 58,044 nets with no open, 120 shorts joining 384 nets and no pin
  without metal, in 8.5 minutes. The damaged copy, cut at (681.057, 52.484)
  on M3 and bridged between ``ing_data[1000]`` and ``ing_data[1001]`` on M5,
  shows ``g_port[15].u_egress_merge.out_data[14]`` open in 2 pieces and the
  short of exactly those two nets.
