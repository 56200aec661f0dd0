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

2. Top
======

``signoff run signoff/sf_core.toml --record`` ran whole on the routed top of
run 15, with the pending rows of the first pass, which all said that the top
had no routed layout. Many checks therefore failed only on a row to remove:
antenna, placement, grid, macros, crossings, equiv, parasitics, corners,
gatesim and power pass on the routed top, with lines such as::

    fail pending/*: nothing fails under the pending row sf_core:antenna: remove the row

Those rows are gone. The structure check found one unread input,
``ahb_htrans[0]``: the slave starts a transfer on NONSEQ and SEQ alike, which
bit 1 tells from IDLE and BUSY, as the interface document says. It is listed
under ``[[allow]]`` with that reason; ``signoff run --only structure`` then
passes but for its stale pending row.

The real misses, each now a row of ``signoff/pending``:

==============  ==========================================================
Check           Figure on the routed top
==============  ==========================================================
routing         12,238 violations, 4,014 of them on M8 (3,693 shorts,
                3,401 end-of-line keep-outs, 2,181 spacing, 1,300 minimum
                steps)
ir              37.95 % on VDD and 38.13 % on VSS at the worst point, in
                ``u_slice2`` at (360.1, 51.6) um; 4.1 % and 3.3 % on
                average; limit 2.5 %
slack           setup -650.6 ps at SS (``lock_limit[2]`` to
                ``g_port[1].u_queue_ctrl.timer_expire``), output setup
                -453.2 ps (``ahb_hrdata``), hold -589.5 ps at SS and
                -423.0 ps at FF (into the scan input of
                ``u_schedule.sched[55]``), pulse width -752.3 ps at the
                schedule registers' clock
electrical      1,361 pins over the slew limit at SS, worst 1.249 ns at the
                clock of ``u_schedule.sched[55]``; the schedule table's and
                the AHB read gate's outputs carry 173 and 124 fF against
                92 fF
==============  ==========================================================

The run was killed by the kernel for memory after 27 minutes: the
``signoff`` process had grown to 42 GB while drc, lvs, rtl and the timing
audit of clocks, sdc, constrained and exceptions were still running::

    Out of memory: Killed process 4172 (python3) total-vm:46959728kB,
    anon-rss:42467472kB

Other jobs (flat timing, the netlist simulations, the bus plan check) ran
beside it at the time. It wrote no ``report.json`` and recorded no figures.
The checks it had not finished were run again with ``--only``, each group
in a folder of its own, with nothing else but the IR check running.

3. Flat timing
==============

``make flat-timing FLAT_FROM=signoff`` read both final netlists with the
sign-off extractions (the top's SPEF and each slice copy's by ``-path``) in
sta, at SS and FF, in modes func and shift. Every loaded driver carried its
parasitics. Before it could run, the target had to be taught the sign-off's
file names (``SS.spef``, ``FF.spef``); it had never run on a routed top.

======  ======  =========  ============  ==========  =========  ============  ==========
Mode    Corner  Setup WNS  Setup TNS     Across a    Hold WNS   Hold TNS      Across a
                                         slice pin                            slice pin
======  ======  =========  ============  ==========  =========  ============  ==========
func    SS      -650.6     -493,053.3    -562.2      -589.5     -448,195.5    -297.1
func    FF      -253.4     -11,111.4     -212.2      -423.0     -491,630.8    -274.6
shift   SS      +1,274.3   0.0           +4,164.8    -589.5     -554,813.7    -297.1
shift   FF      +1,621.3   0.0           +4,843.4    -423.0     -638,783.7    -274.6
======  ======  =========  ============  ==========  =========  ============  ==========

Times in ps. The worst paths at SS in mode func:

* setup: ``u_ahb_regs.lock_limit[2]`` to
  ``g_port[1].u_queue_ctrl.timer_expire``, as in the top's own run;
* setup across a slice pin: ``u_schedule.sched[45]`` to
  ``u_slice3/g_capture[1].sched_byte_q[13]``;
* hold: ``g_port[1].u_queue_ctrl.wr_data[33]`` into the scan input of
  ``u_schedule.sched[55]``, whose clock comes late through the schedule
  table's gate;
* hold across a slice pin: ``u_slice3/u_network.g_stage4[1].u_se.data_out[51]``
  to ``g_port[7].u_egress_merge.merged_data[51]``.

``make check-clock-levels FLAT_FROM=signoff`` read the same session:

=====================  =======  ======  =======  =======  =======
Sinks                  Count    Pin     Min      Max      Mean
=====================  =======  ======  =======  =======  =======
top registers          11,947   -       735.5    1,273.4  835.2
``u_slice0`` registers 8,282    333.7   665.2    764.7    701.1
``u_slice1`` registers 8,282    332.1   663.0    762.4    698.8
``u_slice2`` registers 8,282    328.6   657.4    756.9    693.3
``u_slice3`` registers 8,282    330.2   659.9    759.4    695.8
=====================  =======  ======  =======  =======  =======

The slice clock pins lie within 5.1 ps of each other (budget 20 ps); the
slice insertion of 431 ps (budget 400), the skew of 99.5 ps inside a slice
(60), the top's insertion of 1,273 ps (750), its mean 138 ps after the
slices' registers (20), a skew of -594.5 ps between communicating registers
of the two levels (40) and the port registers, 530 ps from the mean (30),
miss.

4. Netlist checks and the layout checks of the project
======================================================

On the final netlists of both levels (``make check-sim``):

* scan shift: 21 chains match, 45,041 flops, the longest 2,389, in 2,453
  shift cycles;
* four-state: 88 control outputs and 7 register reads known over 69 cycles
  after reset, so the gated ``scan_out`` ports are known in mode func;
* loop on the netlists: 14 cycles, limit 16.

``make check-phys`` and ``make check-bus-plan`` on the routed top are in run
15, section 8.

``make check-ir-sum`` on the top's IR run of ``--only ir`` (the same figures
as in the whole run) and the slice's run fails: 269.6 mV on VDD and 270.8 mV
on VSS over both levels, 42.8 % and 43.0 % of 0.63 V, against 3 %. The top's
average drop is 4.1 % on VDD and 3.3 % on VSS; its worst point lies inside
``u_slice2``, where the slice's current enters the top's grid. Why it is so
much worse there than on average has not been found: the top's M7 straps
land on the slice's five M6 supply shapes per rail through 295 vias per rail
over ``u_slice2``, with 59 vias from M7 to M8 and 30 from M8 to M9.

5. Checks left unfinished by the whole run
==========================================

``--only rtl,clocks,sdc,constrained,exceptions,levels`` (folder
``build/signoff_core_timing``), ``--only drc,lvs``
(``build/signoff_core_decks``) and ``--only ir`` (``build/signoff_core_ir``)
ran side by side after the whole run had been killed.

* rtl passes on the final netlist, compared with ``scan_en`` at 0 and the
  gated ``scan_out`` ports left out; only its pending row had to go.
* sdc, constrained and exceptions pass; only their pending rows had to go.
* clocks misses: the port registers lie up to 429 ps from the mean arrival
  at SS (limit 50 ps; 1,609 of 2,497 over), and the clock slew reaches
  1,111 ps at TT at the schedule registers (limit 60 ps; 2,118 pins).
* levels stays open, since the slice's whole run is OPEN, not PASS.
* The timing audit took 46 minutes.
* ir gave the same figures as the whole run.
* drc and lvs were not judged. The ``signoff`` process of that run grew
  until 3 GB of the machine's 47 GB were left, and a watch script stopped
  it after 22 minutes so that the other runs could finish. A second run of
  the two (``build/signoff_core_decks2``), beside the end of the timing
  audit and a CI run, was stopped the same way after 23 minutes and 41 of
  194 drc windows. Both have yet to run with the machine to themselves.

6. Bad inputs of the project's checks
=====================================

``make check-sim-fails`` rejects its four bad inputs on the final netlists:
a chain cut in its middle (chain 3), ``ing_ready[5]`` left without reset, a
loop of 17 cycles and a log without the figure. ``make check-bus-plan-fails``
is in run 15. In ``make flat-timing-fails`` the missing and the dropped
extractions fail as intended, and the 300 ps late clock of ``u_slice2``
fails hold, but the target's grep for ``u_slice2`` at the head of the
boundary hold report misses: the routed top's own hold misses from
``u_slice3`` (-297.1 ps) are worse. Likewise ``make
check-clock-levels-fails`` names ``u_slice2`` at the slice clock pins (292 ps
of spread) but not as the worst pair between the levels. Both are listed in
``signoff/pending`` (``own_check_cases``).
