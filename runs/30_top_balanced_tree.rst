==========================================
Run 30: top with a balanced tree and grid
==========================================

Run 30 rebuilt the top from synthesis for the causes that sign-off found
in run 29, on 12 threads against the slice views of run 28:

* The slices' ``scan_in`` gates moved from the flow into the RTL
  (``slice_scan_in`` in ``sf_core.sv``), and synthesis of the top runs
  without FSM recoding (``-nofsm``). Both equivalence checks of run 29 had
  failed on these. The synthesised netlist keeps ``u_ahb_regs.phase[0]`` to
  ``[3]`` as the RTL names them.
* M8 and M9 straps of 1.6 and 1.7 um at a 5.4 um pitch replace the 8.0 um
  M9 straps, which broke M9.W.5, with the same package bumps.
* Clock gates are also split by the span of their registers (20 um), and
  ``flow/sf_core/balance_cts.tcl`` inserts delay cells ahead of early
  branches of the built tree.
* The top runs one ECO round, which also routes again every net that a
  marker of the detailed route names.

The grid was judged first on the placed top of run 29 with OpenROAD's own
analysis, the same bumps and the flow's default activity. The worst drop
is listed below for each grid.

==========================================  ==========  ==========
Grid                                        VSS         VDD
==========================================  ==========  ==========
M8 at 21.6 um, M9 straps of 8.0 um          7.01 mV     7.02 mV
M8 at 21.6 um, M9 straps of 1.7 um at 5.4   7.40 mV     not run
M8 and M9 straps at 5.4 um                  5.93 mV     6.88 mV
==========================================  ==========  ==========

Runs 30a and 30b
----------------

The first attempt (30a) ran ``make -j2 final-core``, so that the slice's
ECO could run beside the top's synthesis. The jobserver reached the flow's
own make, which then ran the steps of one call side by side: the tree
step's copy of ``4_1_cts.odb`` to ``4_cts.odb`` ran eight minutes before
the tree was built, and the global route took the tree of run 29. The
route of 30a was stopped, every stage of the top and the slice's finishing
were removed, and the flow's make now runs with ``-j1`` whatever the
caller's jobs (``mk/flow.mk``). The tree of 30a itself was valid and was
read before it was overwritten: with the target at the 99th percentile the
balance placed 2,476 cells, and one BUFx2 that drove six registers gave
them 105 ps of clock slew. Hold repair then inserted 16,309 buffers.

The slice's ECO, swap, finishing and views of 30b repeated run 28 exactly:
the same netlist, the same SPEF apart from its date, the same Liberty and
LEF views. ``signoff run signoff/sf_slice.toml --record -j 4`` on this
checkout gave ``SIGNOFF PASS sf_slice`` again, with 2.3 ps of setup and
2.1 ps of hold slack.

Run 30c: tree and global route
------------------------------

With the target at the 90th percentile and a BUFx8 next to each register
group, the balance read::

    Clock balance: 11956 registers from 704.2 to 876.1 ps, target 812.6 ps.
    Clock balance pass 1: 1565 delay cells, registers from 757.3 to 842.9 ps.
    Clock balance pass 2: 328 delay cells, registers from 777.2 to 842.9 ps.
    Clock balance pass 3: 23 delay cells, registers from 785.4 to 842.9 ps.

The split by span made 292 gates into clones. Hold repair found 11,836
endpoints under its 15 ps margin and inserted 12,663 buffers, and the
second pass, in shift mode, stopped at the resizer's buffer limit
(RSZ-0060). After the tree, on placement estimates, 600 endpoints still
missed hold, 531 of them at ``D`` pins of the egress merge behind the
slices' far egress pins (-83.7 ps worst), and setup read -10.7 ps.

The global route again had no overflow, and read better than run 29 on
every figure:

=========================  ============  ============
Global route               Run 29        Run 30c
=========================  ============  ============
Overflow                   0             0
Worst setup                -209.8 ps     -165.8 ps
Setup TNS                  -4,960 ps     -2,095 ps
Worst hold                 -152.4 ps     -81.9 ps
=========================  ============  ============

.. image:: 30_top_grt.png

Run 30c: detailed route
-----------------------

The detailed route ran its 40 iterations on 12 threads at up to 23.5 GB
and ended with three shorts on M6, each a top wire a few nanometres inside
a slice's M6 obstruction at an inner edge, as in runs 28 and 29::

    violation type: Short
        srcs: net:net23556 inst:u_slice1
        bbox = (371.1120, 113.4720) - (371.1150, 113.5040) on Layer M6
    violation type: Short
        srcs: net:fwd_out_valid\[21\] inst:u_slice2
        bbox = (361.3970, 15.1680) - (361.4180, 15.2000) on Layer M6
    violation type: Short
        srcs: net:fwd_out_src\[109\] inst:u_slice3
        bbox = (371.1820, 18.8160) - (371.3070, 18.8480) on Layer M6

The ECO round, which routes these three nets again with the nets that its
repair changes, and the finishing stage were running when this record was
written. Sign-off has not judged run 30, so the equivalence, drc, clock,
slew and timing figures of the top are still those of run 29.
``make check-nested-boxes`` was run on the drc markers of run 29 and passed
(3,605 M4.W.3 markers, all over the 32 slice SRAMs), and failed with one
marker added in the north band.
