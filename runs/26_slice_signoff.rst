=============================================
Run 26: slice ECO in two rounds, top corridors
=============================================

Run 26 built both levels from synthesis on a new machine with the flow of
run 25: the slice on 10 threads up to detailed routing and on 14 and then
8 for the ECO and later stages, the top on 4 threads up to placement and on
6 from its tree on. The slice's global route (0 overflow, -12.97 ps setup,
-6.07 ps hold) and detailed route (0 violations, 28 minutes) repeated run
25 exactly.

1. Slice ECO
============

1.1 First Attempt
-----------------

The ECO stage of run 25 repaired 41 slew violations with 59 buffers,
enlarged 3 clock leaves over 75 ps at SS (103.3, 122.4 and 95.1 ps), resized
145 cells for setup to +5.1 ps and added 984 hold buffers for 1,276
endpoints. Routing the 4,464 changed nets again stopped after 13 minutes in
the third iteration::

    [INFO DRT-0199]   Number of violations = 9057.
    [INFO DRT-0199]   Number of violations = 819.
    [ERROR DRT-1231] Pin g_store\[4\].u_store.g_side\[0\].word_q\[16\]$_DFFE_PP_/SI
                     does not have access point

The net of that pin had not been changed by the ECO.

1.2 Every Wire Routed Again (26a)
---------------------------------

The ECO stage then removed every wire, clock nets included, and routed the
block again from its guides, with no violation after seven iterations
(21,381, 4,317, 3,323, 150, 3, 2, 2, 0). Its own timing after the route
read +4.6 ps of setup and -4.9 ps of hold. ``signoff run
signoff/sf_slice.toml --record -j 8`` read otherwise:

==============================  =================  ==================
Class                           Run 24j            Run 26a
==============================  =================  ==================
IR drop                         1.04 %             0.462 % (3.24 mV at
                                                   SRAM 5)
Pins over the slew limit        116                none, worst
                                                   291.5 ps at SS
Ports without a buffer          234                none
Clock slew at TT                74.0 ps at 15      54.0 ps
                                pins
Port register skew (func)       within 50 ps       70.9 ps at 2 of
                                                   2,032
Setup at SS                     -21.9 ps           -25.1 ps, 54
                                                   endpoints
Hold at FF                      -2.0 ps            -26.1 ps, 74
                                                   endpoints
==============================  =================  ==================

Two causes were found. The ECO's own report kept the extraction in the
session, and with the same layout and rules that read +26.6 ps where the
written and read SPEF read -25.1 ps, as sign-off does. The report now reads
the written file back. The second cause was the rerouted clock. The leaf
``clkbuf_leaf_324_clk``, which clocks the scan-out register of chain 0,
took 131 ps from its driver over a long input wire, so that register came
71 ps after the mean::

    clkbuf_6_54__f_clk/Y (BUFx12)     30.8   233.8
    clkbuf_leaf_324_clk/Y (BUFx8)    131.3   365.1
    g_store[3].u_store.g_side[0].word_q[0]$_DFFE_PP_/CLK   366.1

The hold misses (``word_q[50]`` to ``word_q[19]/SI`` and others on the scan
chains) come from the same new clock wires, against which no hold repair
had run.

1.3 Two Rounds (26b and 26c)
----------------------------

The ECO stage now runs twice (``mk/flow.mk``). The first round repairs as
before and routes every signal net again, and the clock nets keep their
wires. The second round extracts the result, repairs what the new wires
left, and routes only the nets that it changes.

In 26b the first round read setup -17.4 ps, hold -10.4 ps and a total of
-88.3 ps after its route, from the written SPEF. The second round resized
34 cells, enlarged the two clock drivers of 125.2 and 141.8 ps to BUFx16f,
added 178 hold buffers for 478 endpoints and routed 737 nets again. Its
router stopped at once with DRT-1231 on a scan enable that the ECO had not
touched::

    [ERROR DRT-1231] Pin dsp_tag_q\[48\]$_DFFE_PP_/SE does not have access point

Removing the wires of the 159 nets with a pin within 2 um of that pin and
starting the router again in the same session got past the pin, but the
router then kept the 570 markers of the stopped run through 64 iterations
and wrote a database with 570 violations. A round that stops on such a pin
now lists the pin and ends, and make runs the round again, which repeats
the same repair and removes the wires around every listed pin before it
routes. Two runs of the stage had written into the same results folder at
once during 26b, so its database was discarded, and 26c ran the stage
from the routed database again.

1.4 Sign-off of 26c
-------------------

``make views-slice`` on 12 threads ran the stage from the routed database
in 50 minutes. The first round repeated 26b exactly (setup -17.4 ps, hold
-10.4 ps, total -88.3 ps). The second round stopped once on the same scan
enable, listed it, and routed clean on its second run with the 159 nets
around the pin unrouted as well. The stage's own timing after it, read
from the written SPEF::

    worst slack max -13.0
    worst slack min -5.1
    tns max -103.8

The second round's repair aimed at +5 ps of setup and 15 ps of hold, and
routing its 737 nets and the 159 around the blocked pin again took 18 ps of
setup and 20 ps of hold from that. ``signoff run signoff/sf_slice.toml
--record -j 12`` then gave:

==============================  ==================  ==================
Class                           Run 26a             Run 26c
==============================  ==================  ==================
IR drop                         0.462 %             0.462 %
Pins over the slew limit        none                none
Clock slew at TT                54.0 ps             54.0 ps
Port register skew (func)       70.9 ps at 2        51.3 ps at FF, 2 of
                                                    2,032
Setup at SS                     -25.1 ps, 54        -13.0 ps, 27
                                endpoints           endpoints
Hold at FF                      -26.1 ps, 74        -5.0 ps, 23
                                endpoints           endpoints
==============================  ==================  ==================

Routing, drc, lvs, electrical and ir pass, so their pending rows are
removed. The slice is not signed off: slack and clocks stay open. The ECO's
own figures now match sign-off's to 0.1 ps.

2. Top
======

The top was placed and repaired with the early views of this slice, and
its tree was built against the views of 26a, before the ECO stage was
changed (``make grt-core`` on 6
threads). The tree hung 550 SRAM and clock gate pins on the register
leaves, and hold was repaired after it with 2,857 and 3,168 buffers for
10,863 endpoints, leaving -103.5 ps at ``u_schedule.sched[1]`` (a scan
input) and -13.6 ps in the second pass. Clock arrival at the top's
registers at SS (``make report-clock-arrivals``)::

    Registers    Count      Min     Mean      Max
    ungated       7729    719.3    766.3    826.6
    gated         4008    773.9    818.6    872.7
    dispatch       256    796.7    844.0    889.4

The global route with 30 congestion passes read::

    M3   overflow 523      M5   132      M6   432      M7   50
    Total                  1,222
    worst slack max -1024.60   worst slack min -289.36

The table below sorts the overflow of the congestion report by place.

=============================================  ========  ==================
Place                                          Overflow  Routing cells
=============================================  ========  ==================
Six M7 columns over the south row (x 253.9,    600       capacity 4 and
272.2, 491.1, 509.3, 539.5, 545.8 um)                    usage 5, or 1 and 2
Slice edge cells beside the middle channel     358       capacity 0
(horizontal)
Middle channel (vertical)                      90
South band                                     61
Slice edge cells elsewhere (horizontal)        53        capacity 0
North band and row channel                     47
=============================================  ========  ==================

Half of the overflow lies in six column buses over the south row, where the
global router counts 4 of the 8.4 M7 tracks of a routing cell and a fifth
wire cannot jog, because M7 is the only layer there. Another third lies in
routing cells that straddle a slice's inner edge and have no capacity on
the layers that the slice blocks. Both are limits of the global router's
model rather than of the tracks, but they have not been shown to route in
detail. The rest lies in the corridors that the corridor report measures
(``make report-corridors`` on the global route)::

    Corridor         Cut           Bound Capacity  Bound%
    South band       x 340.212       282      371    76.0
    Row channel      x 351.012       346      386    89.6
    North band       x 129.612       254      302    84.1
    Middle channel   y 75.756        508      515    98.6

The middle channel's vertical tracks at the height of the row channel are
98.6 % taken by nets that can cross nowhere else, 338 of them far egress
pieces. The picture (``26_top_grt.png``) shows the overflowing routing
cells along the inner edges and the six columns.

3. Not Run
==========

The top was not routed in detail, extracted or judged by sign-off, so flat
timing, the clock levels, the IR sum, the pin trace and the bus plan check
on the routed top were not run.
