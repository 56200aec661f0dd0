====================================================
Run 29: the project's own checks on the final levels
====================================================

The project's own post-layout checks ran on copies of the final databases
of the slice of run 28 and the top of run 29, in a separate checkout and
build folder on 3 CPUs, while run 30 was being built. Every check was also
run once with its bad input (the ``-fails`` targets), and each of those
failed as intended.

=========================  ======  ==============================================
Check                      Result  Figures
=========================  ======  ==============================================
``make check-sim``         pass    21 chains of 45,185 flops shifted without a
                                   mismatch, longest 2,399 (limit 2,500); 88
                                   control outputs and 7 register reads known
                                   after reset; loop 14 cycles on the final
                                   netlists (limit 16)
``make flat-timing``       fail    func SS setup -182.5 ps (693 endpoints), hold
                                   -153.8 ps; func FF hold -138.0 ps (775);
                                   shift hold -153.8 ps at SS
``make check-clock-levels`` fail   slice insertion 313.4 ps (budget 400), skew
                                   in a slice 70.8 ps (60), slice clock pins
                                   45.0 ps apart (20), top insertion 994.2 ps
                                   (750), top mean 25.6 ps after the slices'
                                   (20), port registers 127.3 ps (30)
``make check-trace``       pass    529,986 pins of 76,397 nets, no open, no
                                   short, no pin without metal
``make check-bus-plan``    fail    13 of 17 items pass
=========================  ======  ==============================================

Flat timing read the same hold figures as sign-off on the top alone, and
its worst setup is the schedule word into ``u_slice3`` (-182.5 ps), with
``ahb_hready`` at -155.0 ps. Its worst hold paths are the scan links from
the egress merge to the queue control, whose clocks differ by about 300 ps
when both derates are applied. The loop figure is read by the testbench
from the design's own loop register, on the netlists of both levels.

The bus plan check failed on four items, each confirmed on a net of the
database:

* Lanes inside the slice run on M2 for up to 22.2 um (105 problems); their
  share on M4 and M6 is 89.6 to 99.2 %.
* In the middle channel 881 of 1,312 lane nets use M3 (708), M7 (167) or
  M2 (6), where the plan gives M4 and M6 with jogs on M5.
* 256 column bus nets run on M7 outside their column, most of them mate
  egress nets over ``u_slice2`` and ``u_slice3`` (``fwd_out_data[144]`` at
  x = 328 um, outside column 6 at 281.2 to 321.4 um).
* ``net24167`` runs on M6 inside ``u_slice2``, the M6 short of run 29.

Two faults of the check scripts were found and fixed. The slice figures of
flat timing counted the acknowledge lanes that pass through ``u_slice2``,
whose slack does not follow the slice's clock, so ``flat-timing-fails``
failed; a path now counts only when a register of the slice captures or
launches it. The physical checks asked for the top's 12 threads instead of
their own 4.

Some lines that ``check-bus-plan-fails`` expects (lanes on M3, M7 outside
column 12) are also produced by the undamaged top, so they alone do not
show the damage; each damaged wire was seen reported at its own place
(``far_dsp_valid[11]`` on M3 at x = 366.291 um, ``net22679`` outside column
12 at x = 471.401 um). The target was left as it is, which is a weakness.
