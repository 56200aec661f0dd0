=============================================
Run 25: slice grid, ECO repairs, top tree
=============================================

Run 24j left the slice with four classes open in sign-off (setup, hold,
clock slew, pin slew) and a static IR drop of 1.04 % against its 0.5 %
share. Run 25 rebuilt the slice's M5 grid, buffered the slice's
feedthrough nets, and gave the ECO stage a repair of slew, capacitance and
clock-leaf slew. At the top it tried the global route with more congestion
passes and smaller reserves (25t), and then with the clock gates hung on
the leaf buffers' outputs and hold repaired after the tree (25t2).

The machine that ran it was replaced before the slice's ECO finished and
before any picture was committed, so this record holds the report lines
copied during the run and no picture. The slice was built again from
synthesis with the same inputs as run 26 (``26_slice_signoff.rst``).

1. Slice Power Grid
===================

Each grid below was built again on the routed database of 24j and judged by
``signoff run signoff/sf_slice.toml --only ir`` in a work tree of its own.
An SRAM draws 6.9 mW there, and the slice 84 mW in all.

=====================================  ===========  ===========  ==================================
Grid                                   VDD drop     VSS drop     Worst place
=====================================  ===========  ===========  ==================================
24j: SRAM M5 0.12 um at 5.4 um,        1.01 %       1.04 %       SRAM 5
core M5 0.12 um at 5.4 um
SRAM M5 0.12 um at 2.7 um              0.63 %
SRAM M5 0.216 um at 5.4 um             0.73 %
SRAM M5 0.216 um at 2.7 um             0.59 %                    cells between SRAMs, 3.94 mV
                                                                 at (205.5, 57.24), one strap at
                                                                 5.4 um
as above, core M5 at 2.7 um            0.461 %      0.462 %      SRAM 5, 3.23 mV
=====================================  ===========  ===========  ==================================

Both changes were needed. The SRAM's straps carry the macro's current to
the M6 pins, and with them at 2.7 um the worst drop moved to the cells in
the gaps between SRAMs, which were fed by one core strap every 5.4 um. The
last grid is kept (``flow/sf_slice/pdn.tcl``). It costs 0.12 um of M5 every
2.7 um outside the SRAMs, and M5 stayed at 12.9 % of its capacity at global
route.

2. Slice Layout
===============

The slice was built from synthesis with the new grid, and with a BUFx2 on
every net that joins one input port to output ports only (158 nets). Such
nets were flagged by sign-off as ports that meet logic with no buffer
between. ``make grt-slice`` and ``make route-slice`` gave::

    global route       overflow 0      M5 12.9 %   M6 46.5 %
                       worst slack max -13.0   worst slack min -6.1
    detailed route     0 violations

The ECO stage's own extraction read setup -75.4 ps, hold -10.5 ps and a
total of -3,614.9 ps before its repair, against -13.1 ps in 24j. The cause
was the SDC that the ECO stage read. The routed database carries
``5_route.sdc``, whose mean-arrival reference pin for the port budgets was
``dsp_tag_q[97]``, while sign-off's clock tree gives ``data_out[59]``. The
two arrivals differ by 47 ps. Run 24j's ECO read +0.2 ps where sign-off read
-21.9 ps for that reason. The ECO stage now reads the flow's SDC again
after the extraction, with the clock tree built, so that it derives the
budgets as sign-off does.

The first ECO of 25 then inserted 59 slew buffers on 41 nets and repaired
setup to +5.0 ps, and added 1,054 hold buffers for 1,348 endpoints. Its
clock-leaf resizing read the pin slew in the unit of the user interface
instead of picoseconds and so enlarged every leaf buffer of the tree. It
was stopped, and the slew is now read with ``slew_max`` in picoseconds.
A second ECO was running when the machine was replaced.

3. Top
======

Both top runs ran in work trees of their own, against the
views of the routed slice of 24j, with the M6 straps of the top 0.16 um
wide instead of 0.288 um.

25t, 30 congestion passes and reserves of 0.15 on M3 to M5, reached 1,193
overflow against 2,088 in 24u (M3 530, M6 433, M5 129). The router got
there by detours of five to eight times a net's span. Examples from the
route guides::

    _10709_            guides 500 um   half perimeter  62 um
    fwd_out_data[458]  guides 991 um   half perimeter 182 um
    sched[*]           guides about 1,000 um

Setup read -1,424.3 ps and hold -507.8 ps at global route.

24u had hung 856 clock gates on 90 nets of the seventh tree level, a median
67 um from their gate, which made them about 200 ps late at FF. 25t2 hangs
each gate on the output of its nearest leaf buffer instead
(``flow/sf_core/post_cts.tcl``) and repairs hold after the tree. From the
placement of 25t::

    after the tree     setup +0.087 ns after repair
    hold repair        7,879 + 2,554 = 10,433 buffers for 10,741 endpoints,
                       -79 ps left
    global route       overflow 1,120 (M3 422, M6 444, M5 145)
                       setup -972.4 ps, hold -362.6 ps

The overflow of 25t and 25t2 lies where it did in 24u. Horizontal overflow
sits in the south band and the middle of the row channel, where 352 far
egress pieces run lengthwise. Vertical overflow sits in the middle channel.
Five M7 columns over the south row have 5 wires for 4 tracks, because the
global router halves M7 over the slices. More horizontal overflow spills
into routing cells near the slices' inner edges that have no capacity at
all.

The top's register tree reached about 411 ps at FF in 24u (four delay
buffers ahead of eight levels), against about 160 ps of insertion inside
the slice. With the placement estimate, 24u read -80 ps of setup at SS and
-178 ps of hold at FF. Most of the 6,765 hold endpoints of 24u were
``tag_entry`` (2,835), the egress merge (about 1,900) and the pin registers
(555). The hold buffers of 25t2 fill the same bands that overflow.

4. Not Run
==========

The slice's ECO, final stage and sign-off were not finished in 25. The top
was not routed in detail. The clock arrivals and the picture of 25t2 were
not saved.
