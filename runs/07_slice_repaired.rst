==============================================
Run 07: slice with quarter timers, global route
==============================================

1. Result
=========

The RTL now has a slot timer for each quarter (``g_timer[q]``), which drives
the cell stores of SRAMs 2q and 2q+1 and the switch elements numbered q. The
timer of quarter g joins the fence of group g, which raised each fence to
630 um2 (59 %). The slice was placed with the floorplan of run 06, repaired
for timing and routed globally (``make report-slice``). Timing is at the slow
corner with ideal clocks.

The figures below compare run 04 with this run. Run 04 had the old channels
and a single slot timer.

===============================  ================  ================
Figure                           Run 04            Run 07
===============================  ================  ================
Standard cells after repair      33,338            35,058
SLVT share                       13.6 %            8.9 %
Worst slack after repair         +0.008 ns         +0.000 ns
Worst slack at global route      not reported      -0.279 ns
Total negative slack, route      not reported      -3.436 ns
Congested routing cells          2,725             9,125
``make check-floorplan``         10 of 10          11 of 11
===============================  ================  ================

2. Timing
=========

Before repair the worst path ran from the ``slot_start`` pin on the west edge
to the timer of quarter 3 at the east end::

    0*  ... -117.123 ... g_timer\[3\].u_timer.back_to_back$_SDFFE_PN0P_/D

Repair closed it to +0.4 ps, so it is among the first paths to fail once
wires are routed. At global route the worst endpoints are::

    out_data[246] (output)                570.00  848.61 -278.61 (VIOLATED)
    g_capture[3].sched_byte_q[6]$_DFF_P_/D  852.95 1073.21 -220.26 (VIOLATED)
    out_data[2] (output)                  570.00  722.82 -152.82 (VIOLATED)
    g_timer[0].u_timer.slot_count[2]$_SDFFE_PN1P_/D  946.24 1067.06 -120.81 (VIOLATED)

Outputs 0 to 3 and 12 to 15 have their pins above the end groups, so stage 4
reaches them across two or four SRAMs. ``slot_start`` reaches the timers of
both ends in one cycle without a pipeline station, which the RTL states. The
``sched`` capture of quarter 3 has the same span.

3. Congestion
=============

The fences hold every group in its channel, so SRAM read data no longer
crosses a macro. The congestion did not go away, but spread over the
macros of both end groups. The table below gives the congested routing cells by
position along the band, from the first route of this run. The pictures
``07_slice_placed.png`` and ``07_slice_congestion.png`` show the second
route, next to ``04_slice_congestion.png`` of run 04.

=============  ===============================  ==========
x (um)         Contents                         Cells
=============  ===============================  ==========
0 to 40        SRAM 0, channel 0                234
40 to 80       channel 0, SRAM 1                1,331
80 to 120      SRAM 2, channel 1                1,127
120 to 160     channel 1, SRAM 3                2,385
480 to 520     SRAM 4, channel 2                1,737
520 to 560     channel 2, SRAM 5                829
560 to 600     SRAM 6, channel 3                1,355
=============  ===============================  ==========

The nets named most often are the SRAM write data, the pin nets ``out_data``,
``wr_data`` and ``dsp_tag`` and the read data. The picture shows that the
congestion now lies over the macros rather than in the channels. Of the
congested cells of the second route, 3,661 horizontal and 2,938 vertical ones
lie over an SRAM, against 1,541 in the channels and the logic region. Over a
macro only M5 runs vertically and only M6 horizontally. Every link of the
outer group and the write data of the inner group cross the inner SRAM on
M6, and the north and south pins of the end columns (inputs and outputs 0 to
3 and 12 to 15) stand above the groups, so their nets come down over the
macros on M5, which the SRAM grid straps every 2.7 um.

The router's summary of the second route shows that M2 and M4 carry the
horizontal overflow, while M6 is only 59 % used over the whole band::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              334091        279649           83.70%            69 /  3 / 26120
    M3              460981        254350           55.18%             3 / 60 / 18202
    M4              370323        280714           75.80%            49 /  2 / 32923
    M5              366854         78670           21.44%             4 / 24 / 11328
    M6              271125        160288           59.12%            25 /  2 / 13387

4. Next step
============

Two floorplan changes follow from this and were not run, because the top
was being built from this slice:

- A hard placement blockage in the 4.3 um under each SRAM leaves M2 and M4
  there to the crossing, as the floorplan intends, which adds about 200
  horizontal tracks beside the M6 tracks over each macro.
- The M5 straps of the SRAM grid every 2.7 um can follow the core pitch of
  5.4 um, which frees M5 over the macros for the pins of the end columns.

The failing output and ``slot_start`` paths need a budget or a pipeline
station from the RTL and the specification, not the floorplan.

5. Not checked
==============

Two global routes of this run were made, the first with the whole design
and the second, as a trial, without ``scan_en``. Both took about 30 minutes
on two or three threads, so the unbuffered net of 8,339 pins is not what
makes the route slow, and the report routes every net again. The first gave
9,125 congested cells and -0.279 ns, the second 9,066 cells and -0.552 ns.
The worst endpoint moved between two output pins above the end groups, so the
slack at global route is not yet a stable figure. The flow never buffers
``scan_en``, because the functional SDC holds it at 0, so its slew and
capacitance are not repaired. Hold was not judged with ideal clocks.
