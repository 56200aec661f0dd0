============================================================
Run 17: top drc and lvs attempts, cause of the top's IR drop
============================================================

All of this run judged the routed top of run 15 (flow and RTL of commit
dc00f38) and its views of the slice of run 13.

1. Bad inputs of flat timing and clock levels
=============================================

``make flat-timing-fails`` and ``make check-clock-levels-fails`` used to
accept any failing run, and both checks fail on the dirty top as it is. They
now run the same check without the bad input beside the damaged one and
require the damaged figure to move by at least 200 ps. The scripts print the
figures they compare (commit 0c82555)::

    flat timing, hold into u_slice2:   96.1 ps  -> -161.8 ps (slice clock late)
    flat timing, hold out of u_slice2: -268.2 ps ->  10.9 ps
    clock levels, mean skew into:     -228.0 ps ->  +65.6 ps
    clock levels, mean skew out of:   +128.4 ps -> -165.2 ps

Both targets were also run with the bad input left out of the damaged run,
so that both runs were equal, and then failed as they should.
``check-clock-levels-fails`` took 4 minutes 23 seconds.

2. The top's whole run and its drc and lvs
==========================================

``signoff run signoff/sf_core.toml -j 6`` ran whole on the machine again.
The kernel killed it in the drc windows, when one Python process of the run
held 39.9 GB. The checks that had finished printed the figures of run 16
(IR 37.95 % on VDD and 38.13 % on VSS, the same slack and electrical
figures).

``signoff run signoff/sf_core.toml --only lvs -j 1`` then ran with nothing
else on the machine. Its lvs traces the flat GDS of the top, slices included,
in its own process, which the kernel killed at 49 GB of memory; the machine
has 47 GB. So the sign-off's lvs cannot judge the top on this machine. It is
listed as a ``tool:`` row in ``signoff/pending``, and the project's pin trace
(``make check-trace``, section 4) stands in for it.

``signoff run signoff/sf_core.toml --only drc -j 12`` started next, again on
a machine to itself. Its result was lost when the machine was replaced; no
figure from it exists. The top's drc is still not judged.

3. Cause of the top's IR drop
=============================

The whole runs put the top's worst drop, 38 %, in ``u_slice2`` at
(360.1, 51.6) um. The analysis was repeated with OpenROAD's PSM on the
routed top, with the same supply sources and power per instance, so that
the layout could be changed and analysed again. The cause is in the slice's
abstract: each supply pin is one M6 shape 641.5 um long, five per rail, and
the analysis injects a block's current at the middle of each pin shape, so
all 86.6 mW of a slice entered the grid at x = 360 um of the slice.

With the abstract's supply pins cut into pieces of 10.8 um the grid was
examined layer by layer, each time with a tenth of the resistance of some
layers (VDD, worst point and mean over the instances):

===========================================  ===========  =============
Grid                                         Worst drop   Mean drop
===========================================  ===========  =============
Pins as written (sign-off, run 16)           37.95 %      4.1 %
Pins in 10.8 um pieces                       5.16 %       4.2 %
  and M8, M9, V8, V9 at a tenth              1.70 %
  and M9 alone at a tenth                    1.87 %
  and M8 and M9 at a tenth                   1.71 %
  and V8 alone at a tenth                    5.11 %
  and M7, V7 at a tenth                      4.75 %
  and M6, V6 at a tenth                      5.09 %
  and M1 to M5 at a tenth                    4.71 %
Pins in pieces, M9 straps 8.0 um wide        2.62 %       1.43 %
===========================================  ===========  =============

With the pins in pieces the worst point moved to top cells in the channel at
(57.2, 36.18) um. The 1.6 um M9 straps, at 0.4 ohm per square, carry most of
the drop. The last row rebuilt the M9 straps 8.0 um wide, 2.8 um apart, at
the same 21.6 um pitch; the easternmost VDD strap no longer fits, and its
three feed points were left out.

The flow now writes the slice's supply pins in pieces of 5.4 um, one M5
strap pitch (``flow/scripts/write_views.tcl``), and builds the top's M9
straps 8.0 um wide (``flow/sf_core/pdn.tcl``). ``make power-sources`` writes
the feed points again from the new grid. The routed top of run 15 predates
both; the top is judged with them in run 19.

4. Pin trace as a stand-in for the top's lvs
============================================

``scripts/pin_probes.tcl`` writes a probe point for every pin of a routed
database, at the middle of its lowest shape, and the pin shapes of every
block. ``scripts/trace_pins.py`` reads the GDS in KLayout, clears the cells
of the slices and SRAMs and paints their abstracts' pin shapes in their
place, traces M1 to M9 with their vias, and probes every pin. A net whose
pins reach more than one piece of metal is open, a piece that holds pins of
two nets is a short. ``make check-trace`` runs it on the routed top;
``make check-trace-fails`` damages the same GDS with a cut in a wire and a
bridge between two die pins, and requires the new open and the bridged
short against a trace of the undamaged GDS. On the old machine the probes
of the routed top took 44 seconds for 496,923 pins and 4,926 block pin
shapes; the trace itself was first run in run 19.
