=====================================
Run 01: pin access of the slice SRAM
=====================================

1. Purpose
==========

The slice floorplan stands every ``fakeram7_128x64`` unturned, in R0 or MY,
because ASAP7 fins allow no quarter turn. All 138 signal pins of the macro lie
on M4 at its west edge (its east edge in MY), and its M4 supply rails run east
to west under an obstruction that covers M1 to M4. Before the slice was
built, one macro was routed alone to show that its pins can be reached in MY
and that the slice power grid joins its rails.

2. Set-up
=========

A scratch netlist held one SRAM in MY, flush with the north edge of a band
23.76 um tall, and one register on each of its inputs and outputs (137 flops).
It used the slice power grid script and ran through detailed routing in the
stock flow at the slow corner. The netlist lived under ``build/`` only.

3. Findings
===========

Three runs were made. The table below gives the routing result of each.

======  =====================================  ===========  =======================================
Run     Pins                                   Violations   Kind
======  =====================================  ===========  =======================================
a       stock pin placer, after the grid       7            port pins on M5 shorted to straps
b       own placer on free tracks              2            pin to strap spacing, one M2 stub at
                                                            the SRAM edge (``rd_out[60]``)
c       own placer, clearance of two pitches   0            none after the first iteration
======  =====================================  ===========  =======================================

The stock pin placer ignores the supply straps, so run a ended on lines such
as::

    violation type: Short
        srcs: net:VSS net:wd[8]
        bbox = (27.3590, 23.6050) - (27.3610, 23.7600) on Layer M5

Run b kept one track of clearance, which is too little. The straps are wider
than 0.025 um, and the spacing table of M5 asks 0.072 um from such wide
metal::

    violation type: Metal Spacing
        srcs: net:VSS net:wd[23]
        bbox = (27.1920, 23.6050) - (27.2400, 23.7600) on Layer M5

Run c placed pins two pitches clear of every strap and kept rows 0.54 um from
the macro. It routed clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``check_power_grid -floorplanning`` found every shape of VDD and VSS joined,
so the M5 straps over the macro reach its M4 rails and the M6 straps.

4. Decisions
============

The following settings were taken into the flow of both levels:

* Pins are placed by the project's own script after the power grid, on
  tracks at least two pitches from any strap.
* Rows stop 0.54 um from every macro edge.
* An SRAM origin must be a multiple of the 0.048 um M4 pitch, or
  ``place_macro`` moves it to align its pins with M4 tracks. A macro that is
  moved up by that snap no longer fits a core whose north edge it was meant
  to touch (``MPL-0006`` in the first attempt).

5. Not checked
==============

Only one SRAM was routed. The crowding of two facing macros in one channel,
hold buffers on the SRAM inputs and pin access of the schedule table at the
top were not tried in this run.
