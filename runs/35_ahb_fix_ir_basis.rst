==========================================================
Run 35: mended AHB slave, slice grid for the 0.45 % share
==========================================================

The build machine was replaced again, so both levels were built from a
clean build folder with the RTL and flow of commit 612acff: the AHB slave
reads a swap request that is still on its way to the schedule, and finishes an ERROR response that the reset meets; the
sign-off limits state the IR shares of both levels against 0.70 V
(0.45 % for the slice, 2.25 % for the top, which are 0.5 % and 2.5 % of
0.63 V); and the slice's M5 straps over its SRAMs are 0.312 um wide
instead of 0.216 um. The slice ran on 9 threads, the top's placement on 5
beside it and the top from its tree on 14.

RTL
---

Two faults of ``sf_ahb_regs.sv`` were mended:

* A swap request is registered as ``swap_set`` at the end of the write's
  data phase and reaches ``swap_pending`` in the schedule one cycle later.
  A read whose address phase is in the write's data phase loads its data
  in between, so CTRL[8] and STATUS[1] read 0 there. Both fields now read
  ``swap_pending | swap_set``. Every other field that a write changes
  (CTRL[0], LOCK, IRQ_EN, the ERR clear, DROPS) is loaded by the write
  itself and was already seen by such a read.
* A transfer to no register whose address phase is in cycle f, the first
  cycle with ``rst_n`` low at the pin, is classified before the first
  reset stage holds the slave, so its ERROR response begins in cycle f+1.
  The reset branch of the phase register then forced ``ahb_hresp`` low
  in cycle f+2 and cut the response after one cycle. The reset branch now
  gives the second ERROR cycle when the phase is ``PHASE_ERROR1``. The
  interface, section 5, states this outcome for cycle f.

The testbench has two new runs, written from the interface without the
RTL at hand. ``test=ahb_swap_read`` reads CTRL and STATUS in the data phase
of a swap request and every other writable field right behind its write.
``test=ahb_reset_error`` issues invalid and valid transfers with ``rst_n``
falling in their address phase or in the first ERROR cycle, and the bus
master checks in every run that an ERROR response is never cut and never
starts in its second cycle. On the RTL before the mend they failed with::

    ERROR cycle 43: CTRL with a swap request read right behind the write
      gives 0x00000000, expected 0x00000100 under mask 0xffffffff
    ERROR cycle 86: STATUS with a swap request read right behind the write
      gives 0x00000000, expected 0x00000002 under mask 0x0000ff07
    ERROR cycle 188: AHB ERROR response cut after its first cycle
      (hreadyout 1 hresp 0)

and both pass after it, also with ``QUEUE_DEPTH`` set to 32 in a copy of
the package (by hand, not part of the bench). ``signoff run
signoff/sf_core.toml --only lock,design,bench,mutants,coverage`` passed:
all twelve runs, 100 % of 817 lines and 291 branches, mutants 27 of 30
and 17 of 20. The control draw moved with the new logic and holds one new
survivor, ``sf_queue_ctrl.sv:570``, whose reasoning was proved by a
k-induction run outside the repository (specification, section 15).

Slice
-----

The SRAM drop of run 33b was 0.461 % against the 0.70 V of the typical
corner, over the new 0.45 %. Three earlier grids give the drop as a fixed
part of about 0.25 % plus a part inverse to the strap width, which put
0.312 um, the next width that the M5 rules allow, at about 0.40 %.
Sign-off read 0.400 %. The two slices are compared below.

==========================  ==================  ==================
Figure                      Run 33b             Run 35
==========================  ==================  ==================
SRAM straps on M5           0.216 um at 2.7 um  0.312 um at 2.7 um
IR drop, VDD / VSS          0.461 / 0.462 %     0.400 / 0.400 %
Setup at SS                 +2.3 ps             +1.6 ps
Hold at FF                  +2.2 ps             -0.2 ps
Port registers at SS        40.1 ps             30.2 ps
Sign-off                    PASS                FAIL, slack and
                                                electrical
==========================  ==================  ==================

The stages of run 35 are listed below.

==========================  ==================
Stage                       Setup / hold
==========================  ==================
Global route                -29.3 / -8.0 ps,
                            no overflow
Detailed route              clean, 37 min
ECO round 1, before         -27.6 / -7.9 ps
ECO round 1, after          -23.3 / -5.6 ps
ECO round 2, after          -1.7 / -6.1 ps
Swap stage, end             +2.1 / -0.2 ps
==========================  ==================

(setup at SS / hold at FF, extracted from the ECO on). The worst drop
lies at the SRAM of ``g_store[5]``, 2.8 mV on each rail. ``signoff run
signoff/sf_slice.toml --record -j 3`` failed the slice in two checks::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 10 pins over; worst _54011_/B 0.3294 ns
        (at most 0.32), _54157_/A 0.3294 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
      fail hold/func/FF: -0.000213 ns (at least 0), far_wr_buf[28] to
        wr_buf_q[60]$_DFF_P_/D; 1 of 17180 endpoints miss
    SIGNOFF FAIL sf_slice (not signed off): 26 passed;
      failed: slack, electrical

The hold path runs from the port through two BUFx2 cells that are
already of the slowest flavor, so the swap stage had no swap left for
it, and its capture leaf is 26.5 ps later than the leaf that the port's
input delay refers to. The slew pins are loads of port registers' QN
outputs (``wr_data_q[244]`` among them, 323.8 ps), which the swap stage
does not look at. Setup passes at +1.6 ps, the port registers within
30.2 ps of their mean at SS (48.7 ps in run 33b) and the clock slew at
52.3 ps. The ECO stage's rounds ended further from closure than in run
33 (-1.7 ps setup, -6.1 ps hold after round 2), and neither miss has been
repaired yet.

Top
---

The top was synthesised from the mended RTL and placed on 5 threads
beside the slice with the repair after placement of run 34, which
repaired setup alone to -100.2 ps (``u_ahb_regs.ahb_hrdata[3]``, two
endpoints). After the tree, hold repair inserted 8,525 and 1,140 buffers
in its func and shift passes, within the buffer limit this time, and the
global route overflowed by 38 in two routing cells inside ``u_slice2``
near its inner end, at -170.2 ps setup (-4,931 ps TNS) and -89.6 ps hold.

The ECO stage of the top is set to no round (``SF_ECO_ROUNDS = none``).
A round 1 routes every signal wire again and takes as long as the full
route, and the top misses by more than a round can repair.

.. image:: 35_top_grt.png

The detailed route stopped at its 40th iteration after 57 minutes
(26.4 GB) with 5 markers, all on M6: shorts between inner-edge pin shapes
of ``u_slice1`` and ``u_slice3`` and top nets at x = 371.114 um, spacing
beside ``u_slice0`` and ``u_slice2`` at x = 361.506 um in the middle
channel, and a short of the clock net ``clknet_7_33_0_clk_regs`` with
``u_slice0`` at its west edge. ``signoff run signoff/sf_core.toml --record
-j 12`` judged the top against the slice's FAIL report::

    OPEN  electrical   1 of 13 items passed
    OPEN  slack        28 of 36 items passed
      setup/func/SS: -0.18783 ns, u_reset_tree.block_rst_n to
        g_port[15].u_egress_merge.egr_valid; 197 of 27851 endpoints miss
      hold/func/FF: -0.12035 ns, ing_data[229] to
        g_port[3].u_queue_ctrl.pin_data[37]; 1476 of 27851 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  routing      5 of 7 items passed
    OPEN  clocks       7 of 10 items passed
    OPEN  drc          3 of 4 items passed
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL sf_core (not signed off): 23 passed; failed: levels;
      open: routing, drc, slack, clocks, electrical

The top against run 33 is listed below.

==========================  ==================  ==================
Figure                      Run 33              Run 35
==========================  ==================  ==================
Setup at SS, extracted      -608.3 ps           -187.8 ps
Hold at FF, extracted       -277.8 ps           -120.4 ps
Port registers at SS        198.9 ps            73.9 ps
Pins over the slew limit    1,002               767
Router markers              11                  5
lvs                         two shorts          clean
IR drop, VSS                12.7 mV             9.85 mV
drc M4.W.3 (``tool:``)      3,605               3,609
==========================  ==================  ==================

The levels check fails because the slice's report said FAIL when the top
was judged. The slice was judged again once its two misses were listed
(``SIGNOFF OPEN sf_slice``, 26 passed, open: slack, electrical).
``make check-ir-sum`` passed on the two reports, 12.65 mV on VSS and
10.71 mV on VDD (2.01 % and 1.70 % of 0.63 V), and ``make
check-nested-boxes`` placed all 3,609 M4.W.3 markers over the slices'
SRAMs. The worst of the 767 slow pins are loads of the east slices' far
egress nets, which the slice pin alone drives across the middle channel
(``fwd_out_valid[26]`` from the inner edge of ``u_slice3`` at x = 371 um
to the egress merge of port 5 at x = 251 um), as in run 29. The top was
not judged again after the slice's second run.

.. image:: 35_top_routed.png

Not run
-------

Flat timing, the clock levels, the bus plan check, the scan shift and
four-state simulations, the loop on the final netlists and ``make
handoff`` were not run on these layouts.
