.. ============================================================================
.. specification.rst  Architecture and implementation of the switch core
.. ============================================================================

===================================
Bochum-SF Switch Core Specification
===================================

1 Design
========

Bochum-SF is the cell switch of one plane of the fabric element chip. Line
cards spray their cells over several planes in parallel, and each plane
switches its share without reference to the others. The core is built in ASAP7
for a 1.0 GHz fabric clock at the slow corner (SS, 0.63 V, 100 C).

Each of the 16 ingress links delivers one 64-bit beat per cycle. A cell is 16
beats and occupies one 16-cycle slot on its port, so the core carries
16 x 64 bit x 1.0 GHz = 1.024 Tb/s at full rate. Cells wait in per-input
queues and cross an unbuffered network of four stages of 4x4 switch elements
(SE). Stages 1 and 2 spread the cells by a permutation that changes every slot,
and stages 3 and 4 route them on their destination. A cell that loses
arbitration is not acknowledged and is sent again in the next slot. The
bit-sliced fabric, the randomizing stages in front of the routing stages and
the priority scheme follow "VLSI Implementation of a Switch Fabric for Mixed
ATM and IP Traffic", sections II and III. Unlike the network of "Design and
Implementation of a Fault Tolerant ATM Switch" (section "Design Approach"),
this one has no spare paths and no buffers in its elements. A fault is found by
comparing the slices and costs a retry.

The core is built in two levels. The top, ``sf_core``, contains the pin
registers, the queue control of every input, the acknowledge compare, the
egress merge, the two schedule tables and the AHB-Lite slave. Four instances
of one hardened partition, ``sf_slice``, each store and switch 16 bits of every
beat. Instance ``u_slice<k>`` carries beat bits [16k+15:16k]. All four slices
receive the same tag and schedule word and make the same decisions.

The main figures of the core are listed below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Ports                       16 ingress, 16 egress
Beat, cell, slot            64 bits, 16 beats, 16 cycles
Full rate                   1.024 Tb/s
Queue depth                 ``QUEUE_DEPTH`` = 16 cells per input (8 to 32 accepted)
Cell buffer                 8 x 128x64 single-port SRAM per slice, 32 in all
Schedule tables             2 x 256x64 single-port SRAM at the top
Clock                       ``clk``, 1.0 ns in mode ``func``, 10 ns in mode ``shift``
Cells at synthesis          39,856 per slice (run 20) and 48,493 at the top
                            (run 21), as in section 10.5
Die                         692.55 x 138.51 um (run 21) with slices of
                            320.976 x 57.6 um (run 20), as in section 10.6
==========================  ====================================================

The names below are fixed, because the flow, the constraints and the sign-off
configuration find objects by them.

==========================  ====================================================
Kind                        Names
==========================  ====================================================
Levels                      ``sf_slice`` (partition), ``sf_core`` (top)
Slice instances             ``u_slice0`` north-west (R0), ``u_slice1``
                            north-east (MY), ``u_slice2`` south-west (R0),
                            ``u_slice3`` south-east (MY)
Clock and modes             ``clk`` in both modes ``func`` and ``shift``
Top port prefixes           ``ing_`` (north edge), ``egr_`` (south edge),
                            ``ahb_`` and ``scan_`` (west edge)
Single top ports            ``clk``, ``rst_n``, ``sos``, ``irq``
SRAM macros                 ``fakeram7_128x64`` behind ``sf_sram_128x64``,
                            ``fakeram_256x64`` behind ``sf_sram_256x64``
==========================  ====================================================

The ports, their timing and the registers are given in the Bochum-SF Switch
Core Interface. The sizes used here are derived in section 10.

1.1 Units
---------

The units are listed below with the level that holds them.

===================  ========  ================================================
Unit                 Level     Function
===================  ========  ================================================
``sf_route_se``      slice     stage 3 and 4 SE with a two-cycle decision and,
                               in stage 4, the output locks
``sf_spread_se``     slice     stage 1 and 2 SE with a one-cycle permutation
``sf_network``       slice     the 16 SEs, the stage links and the acknowledge
                               path
``sf_cell_store``    slice     beat gather, write and read slots and read
                               serializer of one SRAM pair of inputs
``sf_slot_timer``    slice x4  slot strobes of one quarter of the slice, for
                               its two cell stores and its SEs
``sf_sram_128x64``   slice     wrapper of the cell buffer macro
``sf_queue_ctrl``    top x16   free list, priority queues, ingress checks,
                               dispatch, lock mirror, credits and ready
``sf_ack_compare``   top x16   compare of the four slice acknowledges
``sf_egress_merge``  top x16   join of the four 16-bit pieces of an output
``sf_schedule``      top       slot counter, ``sos`` alignment, schedule
                               tables, permutation check
``sf_sram_256x64``   top       wrapper of the schedule table macro
``sf_ahb_regs``      top       AHB-Lite slave and registers
``sf_reset_tree``    top       registered reset pipeline
``sf_clock_gate``    top       wrapper of ``ICGx1_ASAP7_75t_R``, test enable
                               on ``scan_en``
===================  ========  ================================================

Quarter q of a slice serves SRAMs 2q and 2q+1 and the SEs numbered q. Each
quarter has its own slot timer, so that no strobe register drives the whole
length of the slice.

2 Cell Format
=============

2.1 Tag
-------

Every cell carries a 12-bit tag on ``ing_tag`` with its first beat. The queue
control stores it and sends it to the slices on ``dsp_tag``. The fields are
listed below.

=======  ===============  =====================================================
Bits     Field            Meaning
=======  ===============  =====================================================
[3:0]    destination      egress port
[5:4]    priority         3 is highest
[6]      last             last cell of a packet
[8:7]    offset 1         rotation offset of stage 1
[10:9]   offset 2         rotation offset of stage 2
[11]     first            first cell of a packet
=======  ===============  =====================================================

A one-cell packet has first and last set. A cell with first clear is a
continuation.

2.2 Stage Link Header
---------------------

A slice stamps the input number on every cell as it enters stage 1. The header
on a stage link then contains valid, destination (4 bits), priority (2), first,
last, the next stage's offset (2, only on the link from stage 1 to stage 2) and
the source input (4). The 16 data bits follow the header on the same link in
later cycles. The source input drives the arbitration order and the lock owner
check, and it is returned with every beat on ``out_src`` so that the egress
merge can tell whether the four slices sent pieces of the same cell.

3 Queue Control and Dispatch
============================

3.1 Buffers and Queues
----------------------

Every input has ``QUEUE_DEPTH`` cell buffers. A buffer is taken from the
input's free list at the first beat of a cell and the beats are forwarded to
the four slices on ``wr_*``, which write them into the SRAMs under that buffer
number. The tags, and a next pointer per buffer, are kept at the top. Each
input has four priority queues, kept as linked lists with a head and tail per
priority. A cell is linked in only when its last word is safely in the SRAMs
of all four slices. Let t be the cycle in which its last beat is at the
``ing_`` pins. The cell is linked in at the end of cycle t+8 and takes part in
every decision made in cycle t+10 or later. The link rules, the drops and the
credits are given in the interface, section 2.

Each input also keeps two packet states. The ingress state records the packet
that is open on the link and is checked as cells arrive. The dispatch state
records the packet in progress through the network, from the confirmation of
its first cell to the confirmation of its last cell.

3.2 Dispatch Decision
---------------------

In cycle 13 of slot N every input decides what it sends in slot N+1. The
decision takes these steps in order.

1. Retire. If ``ack_ok`` of slot N is 1, the cell is removed from its queue. Its
   buffer is freed at the end of cycle 16, after the last SRAM read, and its
   credit pulse is at the pins in cycle 18.
2. Lock mirror. While a packet is in progress, a confirmed continuation clears
   the input's lock timer and a confirmed last cell ends the packet. Otherwise
   the timer advances by one, and the packet is aborted (section 3.3) when the
   new value is at least ``lock_limit``.
3. Choice. (a) If a packet is in progress and the head of its priority queue
   is its continuation, that cell is sent. (b) Otherwise the highest priority
   is sent whose head is a first cell that is either a one-cell packet or may
   start a packet because none is in progress. (c) Otherwise nothing is sent
   and ``dsp_valid`` is 0.

A first cell with last clear puts its packet in progress once it is confirmed.
A cell that is not acknowledged stays at its head and is chosen again by the
same rules. Cells of one priority from one input therefore leave in arrival
order. A continuation is sent with the destination stored from its first
cell. Only one multi-cell packet per input is in progress, which rules out two
inputs that wait for each other's locked outputs.

The lock timer counts only slots that were started with ``slot_start``, as the
slices do, so both freeze while dispatch is disabled.

3.3 Packet Abort
----------------

When the lock mirror expires, the packet ends and three things happen in the
same decision. If the packet that is open at the ingress of that input is the
aborted one, it is closed there. A later packet that has opened at the
ingress after the aborted packet's last cell arrived is left open. The timeout
is flagged (TIMEOUT). The priority is marked for discard.

Every decision of the input, the aborting one included, discards at most one
continuation, from the highest marked priority that has a continuation at its
head. A discarded cell frees its
buffer at the end of cycle 16 of the slot, like a retired one, because the
slice may still read it until then. It returns a credit, but it is not
counted in DROPS. The mark clears when the head of that priority is a first
cell, or when a first cell of that priority is dispatched. A priority whose
continuation is discarded in a decision takes part in the choice from the
next decision on, so a first cell that comes up behind the discarded cell
leaves one slot later. It must survive an empty
queue, because a continuation accepted just before the abort can still be on
its way to eligibility, and it would otherwise block the queue for good.

At the ingress, a continuation whose last beat is at the pins in cycle 13 of
the aborting slot or later is dropped as ORPHAN. One whose last beat came
earlier has already been accepted and is discarded at its queue head.

The slice releases the lock in the update of the same slot, because it counts
the same started slots against the same ``lock_limit`` (section 4.4). The top
delays the mirror's abort to meet the slices' ``lock_expired`` pulses in
cycle 16, and any difference between the four pulses and the mirror is
flagged as SLICE.

4 Network
=========

4.1 Stage Wiring
----------------

The four stages of a slice are wired as listed below. SE port i of stage 1 SE
k is input 4k+i.

=============  ===============================================================
Link           Wiring
=============  ===============================================================
Inputs         input 4k+i enters stage 1 SE k on port i
Stage 1 to 2   stage 1 SE k output m feeds stage 2 SE m input k
Stage 2 to 3   stage 2 SE m output j feeds stage 3 SE m input j
Stage 3 to 4   stage 3 SE m output j feeds stage 4 SE j input m, and carries
               the cells whose destination bits [3:2] equal j
Outputs        stage 4 SE j output d drives output 4j+d, chosen by
               destination bits [1:0]
=============  ===============================================================

4.2 Spread Stages
-----------------

Stage 1 SE k uses byte k of the slot's schedule word, and stage 2 SE m uses
byte 4+m. A byte holds four 2-bit selects, bits [2i+1:2i] for SE input i. The
SE forms a rotation r as the XOR of the offset fields of its valid inputs
(offset 1 in stage 1, offset 2 in stage 2), or 0 when none is valid, and sends
input i to output (select_i + r) mod 4. The top makes sure every byte is a
permutation, so stages 1 and 2 never block. The offset from two tag bits is
the one of "VLSI Implementation of a Switch Fabric for Mixed ATM and IP
Traffic", section III. Here it varies a table entry instead of a counter.

4.3 Route Stages and Arbitration
--------------------------------

Stage 3 and stage 4 SEs compare destinations in their first cycle and
arbitrate and grant in their second. At every output, the candidates are
ranked by these rules in order.

1. Lock filter (stage 4 only). A locked output takes only a continuation whose
   source is the owner. An unlocked output takes only first cells.
2. Continuation before first cell (stage 3).
3. Higher priority first.
4. Rotating order. The rank is (src - s - o) mod 16, and the lowest rank wins.
   Here s is ``slot_index`` and o is the output number, 4m+j for stage 3 SE m
   output j and 4j+d for stage 4 SE j output d.

The rank is not computed by a subtraction. Each candidate first compares its
source with (s+o) mod 16, and a source at or above that value comes first.
Sources on the same side are then compared with each other. This gives the
order of rule 4.

A cell is acknowledged when it wins in stage 3 and in stage 4. The order is
taken from the slot index and the source input, so it is unchanged when
stages 1 and 2 move an input to another SE port, and the slices hold no
arbitration state that could drift apart. Continuations ahead of first cells
keep a packet's cells together at an output, as in "VLSI Implementation of a
Switch Fabric for Mixed ATM and IP Traffic", section II.

4.4 Locks and Confirmed Updates
-------------------------------

Every stage 4 output keeps a lock bit, the owner's source input (4 bits) and a
timer (8 bits). Stage 4 grants only tentatively. For every output the slice
keeps which source was granted in slot N and that cell's first and last flags,
and applies the update below only when ``ack_ok`` of that source is 1. The
``ack_ok`` pins are valid in cycle 14 and registered at the pin, and the
update is complete by the end of cycle 15, ahead of the first stage 4 decision
of slot N+1 in cycle 23.

The update of an output is listed below.

===============================  ==============================================
Confirmed grant in slot N        Update
===============================  ==============================================
first 1, last 0                  lock to the source, timer 0
first 0, last 0 (owner)          timer 0
first 0, last 1 (owner)          unlock
first 1, last 1                  none
none, output locked              timer + 1, and released with a
                                 ``lock_expired`` pulse when the new value is
                                 at least ``lock_limit``
===============================  ==============================================

The new timer value is compared with ``lock_limit`` in 9 bits, so a timer at
255 does not wrap. The timer of an unlocked output has no meaning. The update
runs once per ``slot_start``. A grant that one slice gave and another did not
is never confirmed, so the four slices keep equal lock states and a fault
costs one retry.

4.5 Mirrored Slices
-------------------

The east slice of each row is the west one mirrored (MY), so that one
partition serves all four positions (section 11). A static pin ``mirror``
is 0 on ``u_slice0`` and ``u_slice2`` and 1 on ``u_slice1`` and
``u_slice3``. A slice is built in local numbers, which follow its pins:
local input and output l stand in column l counted from the slice's own
west edge, and the stages are wired in local numbers exactly as in section
4.1. Every number with a global meaning is mapped, as listed below, with
m = 15 when ``mirror`` is 1 and m = 0 otherwise. Global input or output g
is local g XOR m.

=============================  ==============================================
Item                           Local form
=============================  ==============================================
Input and output numbers       local l is global l XOR m
SE number and SE port          XOR (m mod 4)
Stage 1 SE k, stage 2 SE k     use schedule byte k XOR (m mod 4) and
                               4 + (k XOR (m mod 4)), with the select of
                               port i taken from field i XOR (m mod 4)
Spread output                  the global output (select + r) mod 4 is
                               computed first and then XOR (m mod 4), which
                               rotates the local outputs the other way
Destination                    the header carries dest XOR m, so stages 3
                               and 4 route on the local destination
Source stamp, ``out_src``      global input number
Output number o in rule 4 of   global, the local number 4j+d XOR m
section 4.3
``ack_ok`` of a grant          taken by global source number
=============================  ==============================================

With this mapping the four slices give the same grant to every global input
and the same piece to every global output in every slot, for any schedule
word and offsets. A slice therefore needs nothing of the top but global tags,
the same schedule word and its ``mirror`` pin. Note that XOR 15 at the pins
alone is not enough. In a mirrored slice the local SE k is global SE
k XOR 3, and a cell sent to local output j of a spread SE arrives at global
output j XOR 3, so the select and the rotation must both be mapped.

Local inputs and outputs 0 to 7 are the slice's near ports, whose pins lie on
its north and south edges under their columns. Local 8 to 15 are its far
ports. Their traffic comes from the mirror slice through lanes on the inner
edge, the edge that faces the middle channel (section 5.3).


5 Slot and Loop Timing
======================

5.1 Cycle Table
---------------

Cycle 0 of slot N is the cycle in which the top's dispatch register drives
``dsp_*`` and ``slot_start`` at the slice pins. A signal "valid in cycle c"
carries its value during cycle c and comes from a register loaded at the edge
that ends cycle c-1. The loop runs from the dispatch register through every
slice and back to the decision for slot N+1, and it must close within 16
cycles so that a blocked cell loses no slot. The cycles are listed below.

======  ========================  ============================================
Cycle   Place                     Step
======  ========================  ============================================
0       top south band, column p  dispatch register drives ``dsp_valid``,
        (``dsp_buf`` in the row   ``dsp_buf``, ``dsp_tag``, and the west end
        channel)
                                  drives ``slot_start``, ``slot_index`` and
                                  ``sched``, all captured by the slices
1       slice SRAM group channel  stage 1 offset XOR, rotate, select and
                                  register
2       slice logic region        link register after the hop from the group
3       slice logic region        stage 2 rotate, select and register
4-5     slice logic region        stage 3 destination compare, then
                                  arbitration and grant
6       slice logic region        link register toward stage 4
7-8     slice logic region        stage 4 destination and lock compare,
                                  then arbitration and tentative grant
9       slice logic region        acknowledge back through stage 3
10      slice logic region        acknowledge through stage 2
11      slice SRAM group channel  acknowledge through stage 1 into the
                                  ``ack`` register
12      top north band, column p  ``ack`` valid at the slice pins, captured
                                  by the compare register at the end of the
                                  cycle
13      top, column p             retire or retry, lock mirror, choice of the
                                  next head, ``ack_ok`` register loaded
14      slice                     ``ack_ok`` valid at the slice pins
15      slice, top                confirmed lock updates complete, dispatch
                                  register of slot N+1 loaded at the end
16      slice                     last SRAM read of slot N, ``lock_expired``
                                  pulse, cycle 0 of slot N+1
======  ========================  ============================================

The decision of slot N+1 is registered at the end of cycle 13, so the loop
takes 14 cycles. Cycles 14 and 15 are spare for pipeline stations that
placement may need. The top measures the loop on every slot and reports it in
the LOOP register (interface, section 6.3).

``ack`` is a level that the slice holds until its next update, and the top
samples it only at the end of cycle 12. The dispatch register is loaded only
at the slot boundary, and the slices capture ``dsp_*`` only with
``slot_start``. A decision made early therefore never reaches an SRAM read of
the running slot.

Slot starts may be any 16 or more cycles apart. The slice derives all its slot
timing from ``slot_start``, with a flag for a slot that directly follows the
previous one and a serializer lane counter that runs on into the next slot.

5.2 Data Timing
---------------

Data follows the header through the same SEs. The serializer delivers beat b
of every input to stage 1 in cycle 7+b. The data path is registered at stage
1, on the link from stage 1 to stage 2, after stages 2 and 3 together, on the
link from stage 3 to stage 4 and at the output, so beat b is valid at the
slice's ``out_*`` pins in cycle 12+b. ``out_soc`` is high on beat 0 and
``out_src`` comes with every beat. ``out_data`` is undefined while
``out_valid`` is low, and ``out_src`` resets to 0.

Each SE loads the path select of its data path once per slot, at the end of
cycle 6 in stage 1, cycle 8 in stages 2 and 3 and cycle 10 in stage 4. The
decisions for slot N+1, which start in cycle 17, therefore do not disturb the
beats of slot N, which run to cycle 27. Note that with slots 16 cycles apart,
beat 15 of slot N passes each SE in the cycle that ends with the select load
for slot N+1, so none of these loads can move later.

The egress merge and the egress pin register follow in the top, and beat b is
at the ``egr_`` pins in cycle 14+b.

5.3 Partition Pins
------------------

The pins of ``sf_slice`` are listed below. All four instances have the same
pin positions. Per-port buses are packed, so entry i of a bus of width W is
bits [W*i+W-1:W*i]. On the north and south edges entry g is near port g in
column g. On the inner edge entry i of a ``fwd_`` or ``far_`` bus is lane i.
The ``thru_`` and ``pass_ack`` pins carry the mirror slice's traffic of a
near port, so that no top bus runs lengthwise over a partition. The egress
pieces of the far outputs leave at the inner edge (``fwd_out_*``), and the
top carries them to its egress merge.

==================================  ===  ======  =====  ========================================
Pin                                 Dir  Width   Edge   Timing and meaning
==================================  ===  ======  =====  ========================================
``wr_valid``, ``wr_first``          in   1       north  beat valid, first beat of a cell
``wr_buf``                          in   4       north  buffer number, constant over the cell
                                                        (``BUF_BITS`` at other depths)
``wr_data``                         in   16      north  beat slice
``thru_wr_*``                       in   as      north  the mirror's piece of the same beat,
                                         above          passed to ``fwd_wr_*``
``ack``                             out  1       north  tentative acknowledge of slot N, held
                                                        level, sampled in cycle 12
``pass_ack``                        out  1       north  the mirror's ``ack`` of the same input,
                                                        from ``far_ack``
``ack_ok``                          in   1       north  compared acknowledge of slot N, valid in
                                                        cycle 14
``thru_ack_ok``                     in   1       north  ``ack_ok`` for the mirror, passed to
                                                        ``fwd_ack_ok``
``dsp_valid``, ``dsp_buf``          in   1, 4    south  valid in cycle 0
``dsp_tag``                         in   12      south  global tag, valid in cycle 0
``thru_dsp_*``                      in   as      south  dispatch for the mirror, passed to
                                         above          ``fwd_dsp_*``
``out_valid``, ``out_soc``          out  1       south  beat b valid in cycle 12+b, high with
                                                        beat 0
``out_src``                         out  4       south  global source input, with every beat
``out_data``                        out  16      south  beat slice
``fwd_wr_*``, ``fwd_dsp_*``,        out  as      inner  lanes i = 0 to 7 from ``thru_wr_*``,
``fwd_ack_ok``                           above          ``thru_dsp_*`` and ``thru_ack_ok`` of
                                                        near port i
``fwd_ack``                         out  1       inner  ``ack`` of local input 8+i
``fwd_out_*``                       out  as      inner  ``out_*`` of local output 8+i, to the
                                         above          top's egress merge
``far_wr_*``, ``far_dsp_*``,        in   as      inner  ``wr_*``, ``dsp_*`` and ``ack_ok`` of
``far_ack_ok``                           above          local input 8+i
``far_ack``                         in   1       inner  passed to ``pass_ack``
``slot_start``                      in   1       inner  high in cycle 0 of every dispatched slot
``slot_index``                      in   4       inner  slot index bits [3:0], cycle 0
``sched``                           in   64      inner  checked schedule word, cycle 0, the
                                                        same for all four slices
``lock_limit``                      in   8       inner  lock timeout in slots, static
``lock_expired``                    out  1       inner  pulse in cycle 16 when one or more locks
                                                        expired in the slot's update
``rst_n``                           in   1       inner  reset from the top's third stage
``mirror``                          in   1       inner  static, 1 in the east slice of a row
``scan_en``                         in   1       inner  scan shift enable
``scan_in``, ``scan_out``           in,  4       inner  chain inputs and outputs, each output
                                    out                 driven by a buffer
``clk``                             in   1       north  at the middle of the edge
==================================  ===  ======  =====  ========================================

Lane i of one slice joins lane 7-i of its mirror: ``fwd_X[i]`` drives
``far_X[7-i]`` of the other slice, for every lane bus X (``wr``, ``dsp``,
``ack_ok`` and ``ack``). Local input 8+i of
one slice and near input 7-i of the other are then the same global input.
On the inner edge, bit b of ``fwd_X[i]`` and bit b of ``far_X[7-i]`` stand
on neighbouring tracks. MY keeps the height of a pin, so in the middle
channel each lane connection is a swap of two neighbouring tracks.

The top connects global port p as listed below. The owner slice carries the
port in one of its columns, and the other slice of the row reaches it
through the owner's ``thru_`` and ``pass_ack`` pins and the lanes. Its
egress piece of the port leaves at its own inner edge, as local output 8+i
on ``fwd_out_*``, and runs through the top to the egress merge of the port.

=========  ==============================  ==================================
Port       North row                       South row
=========  ==============================  ==================================
p < 8      ``u_slice0`` near port p;       ``u_slice2`` near port p;
           ``u_slice1`` local input 15-p   ``u_slice3`` local input 15-p
p >= 8     ``u_slice1`` near port 15-p;    ``u_slice3`` near port 15-p;
           ``u_slice0`` local input p      ``u_slice2`` local input p
=========  ==============================  ==================================

Every lane is a wire through the near slice with its repeaters, with no
pipeline station. Every lane therefore crosses in the same cycle as the near
path of the same signal, the four slices see each input's beat, dispatch and
``ack_ok`` in the same cycle, and their egress pieces and acknowledges reach
the top together. The cycle table of section 5.1 holds for near and far
ports alike, and the loop stays at 14 cycles. The lanes are listed below with
the cycle in which each crosses, counted as in section 5.1.

=========================  ================  =======  ========  ===========
Lane                       Width per lane    Lanes    Stations  Cycle
=========================  ================  =======  ========  ===========
``wr`` (beat)              22                8        none      every beat
``dsp`` (dispatch)         17                8        none      0
``ack_ok``                 1                 8        none      14
``ack``                    1                 8        none      12 at the
                                                                top
=========================  ================  =======  ========  ===========

The egress pieces of the far outputs cross the middle channel and run
lengthwise through the top with no station either, so they reach the
egress merge in cycle 12+b like the near pieces.

5.4 Partition Port Budgets
--------------------------

Every path across the slice boundary starts and ends at a register and takes
one cycle, except the paths from the static ``mirror`` pin, which take two
(see below). A near path runs from a top register to a slice register, or
back. A lane path crosses two slices, one of them on a wire through the
near slice, with the middle channel between them. The usable cycle is 970 ps,
the 1.0 ns period less 30 ps of setup uncertainty. Paths are costed at the
slow corner with about 90 ps of flop clock-to-output, about 55 ps for 50 um
of repeated M4, M6 or M7 wire and about 30 ps of setup. The distances assume
slices of about 317 x 56 um, bands and channels of 10 um and the west end of
section 11.

The budget of a pin is set as its input or output delay in
``constraints/sf_slice_func.sdc``. For a near pin it is the top's share of
the cycle, the top's need plus about half of what remains. The budgets of
the near, control and scan pins are listed below, with times in ps.

.. list-table::
   :header-rows: 1
   :widths: 18 6 24 7 24 7 7 9

   * - Pins
     - Dir
     - Top path
     - Top need
     - Slice path
     - Slice need
     - Budget
     - Margin top / slice
   * - ``wr_*``, ``dsp_*``, ``ack_ok``
     - in
     - band register, up to 70 um of M7 over the other row
     - 170
     - up to 50 um to the input register, setup
     - 110
     - 500
     - 330 / 360
   * - ``ack``
     - out
     - up to 70 um to the north band, compare, setup
     - 150
     - ``ack`` register to the pin, up to 80 um
     - 180
     - 450
     - 300 / 340
   * - ``out_*``
     - out
     - up to 70 um to the south band, four-slice compare, setup
     - 170
     - output register to the pin, up to 80 um
     - 180
     - 450
     - 280 / 340
   * - ``slot_*``, ``sched``
     - in
     - west end register, up to 340 um along the row channel to the middle
       channel
     - 470
     - pin to the timers and capture registers of all quarters, up to 320 um,
       setup
     - 430
     - 500
     - 30 / 40
   * - ``lock_limit``, ``rst_n``
     - in
     - as above
     - 470
     - pin to its register, up to 320 um, setup
     - 380
     - 500
     - 30 / 90
   * - ``lock_expired``
     - out
     - up to 340 um to the west end, mirror compare, setup
     - 430
     - register at the inner edge to the pin
     - 150
     - 500
     - 70 / 320
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - none in ``func``, where ``scan_en`` is held at 0 and gates ``scan_in``
       and ``scan_out`` beside the west ports (section 14)
     - 0
     - ``scan_in`` to the first flop of a chain and the last flop through its
       buffer to ``scan_out``, both at the inner edge
     - 150
     - 400
     - 400 / 420

A lane path has three parts: the top's wire to the near slice's ``thru_``
pin, the wire through the near slice to its ``fwd_`` pin, and the channel
and the mirror's ``far_`` pin to its register. For the acknowledges the
order is reversed. An egress piece of a far output leaves its register at
the inner edge, and the top has the rest of the cycle for up to 340 um
along the row channel or the south band and the drop to the egress merge. The budgets of the lane pins are listed
below. The through wire gets 520 ps for up to 345 um, which it needs about
380 ps for. A ``far_`` input budget leaves 30 ps for the middle channel after
the ``fwd_`` output budget of the other slice: for example a beat leaves the
north band at 0, reaches ``thru_wr_*`` by 250, ``fwd_wr_*`` by 770 and the
mirror's ``far_wr_*`` by 800, which leaves the mirror 170 ps to its input
register.

=====================================  ======  ======  =========================================
Pins                                   Dir     Budget  Slice share
=====================================  ======  ======  =========================================
``thru_wr_*``, ``thru_dsp_*``,         in      250     through wire, 520 ps with the output
``thru_ack_ok``                                        budget of the lane
``fwd_wr_*``, ``fwd_dsp_*``,           out     200
``fwd_ack_ok``
``far_wr_*``, ``far_dsp_*``,           in      800     170 ps to the input register
``far_ack_ok``
``fwd_ack``, ``fwd_out_*``             out     800     170 ps from the register at the inner
                                                       edge
``far_ack``                            in      200     through wire, 520 ps with the output
                                                       budget of the lane
``pass_ack``                           out     250
=====================================  ======  ======  =========================================

Each budget holds for all four positions. The column distances are the same
in R0 and MY, because MY mirrors the slice about its own middle and its
columns with it. The north row and the south row differ only in which of the
top's paths crosses the other row on M7 (ingress to the south row, dispatch
and egress to the north row), and the budgets above take the longer of the
two. The lanes cross the same middle channel in both rows.

``mirror`` has a budget of 1 ps, because sign-off takes no budget of 0. The
top ties it to a constant, so it has no arrival. Its paths have two cycles
to the mapping logic of every SE, since its tree spans the whole slice
(1,000 ps through ten buffers at global route, run 24a). The exception holds
only for a static pin, so the mirror bench fails on any change of
``mirror`` after reset.

The slot inputs have the smallest margins, because the west end drives them
over about 340 um of the row channel and the slice spreads them over its
whole length. The minimum delay of every pin is 0. Every slice input is
driven by ``BUFx2_ASAP7_75t_R`` and every slice output drives 8 fF. The 5 %
derate adds at most about 25 ps to any of these paths, and with the 40 ps of
skew allowed between the levels (section 12) it is taken from the margins.

In mode ``shift`` a slice pin has 5.0 ns of the 10 ns cycle, which covers
the 4 ns of the top's scan ports and about 0.3 ns of route to the slice. The
lane pins keep the functional split of the cycle instead, as listed below
(``constraints/sf_slice_shift.sdc``).

=============================================  ===  ===========  ==================================
Pins                                           Dir  Budget (ns)  Slice share
=============================================  ===  ===========  ==================================
``thru_*``, ``far_ack``                        in   2.5          through wire, 5.0 ns with the
                                                                 output budget of the lane
``fwd_wr_*``, ``fwd_dsp_*``, ``fwd_ack_ok``,   out  2.5
``pass_ack``
``far_wr_*``, ``far_dsp_*``, ``far_ack_ok``    in   8.0          2.0 ns to the input register
``fwd_ack``, ``fwd_out_*``                     out  8.0          2.0 ns from the register at the
                                                                 inner edge
every other pin                                in,  5.0          5.0 ns
                                               out
=============================================  ===  ===========  ==================================

The ``lock_limit`` pins are timed as a one-cycle path like the others, so that
a write of LOCK reaches the four slices in the same cycle.

6 Cell Buffer SRAMs
===================

6.1 Organization
----------------

Every slice has eight 128x64 SRAMs. SRAM j serves inputs 2j (A) and 2j+1 (B).
A 64-bit word holds four 16-bit beat slices. Beat b of a cell goes into word
b/4 at lane b mod 4, which is bits [16(b mod 4)+15:16(b mod 4)]. A cell takes
four words, and the address is {input B, buffer[3:0], word[1:0]}.

The single port of each SRAM serves its two inputs in a fixed 4-cycle
rotation, listed below. The rotation counter runs free from reset and is never
realigned.

=====  ============================
Phase  Access
=====  ============================
0      write input A
1      write input B
2      read input A
3      read input B
=====  ============================

One write and one read per input every four cycles carry full rate, as derived
in section 10.3. The two inputs of an SRAM never meet on its port. The SRAM
pins are driven by the rotation multiplexer in the access cycle itself.

6.2 Write and Read
------------------

The slice registers ``wr_*`` at its pins, gathers four beats into a word and
writes the word at the input's write slot. Let t be the cycle in which beat 15
of a cell is at the slice pins. The last word of the cell is in the SRAM by
the end of cycle t+5.

The slice captures ``dsp_*`` at the end of cycle 0 and holds them until the
next ``slot_start``. Word k of the dispatched buffer is read at the input's
read slot in cycles 4k+1 to 4k+4, so the reads fall in cycles 1 to 16. Word 3
can be read in cycle 16, because the capture register changes only at the end
of that cycle. The slot counter is aligned by ``sos`` while the rotation
counter runs free, so the two can stand at any of four phase offsets. A
serializer delivers beat 0 of all 16 inputs to stage 1 in the same slot cycle
for every offset.

A retired buffer is freed only after the last read of its slot, and a new cell
can take it only after that.

7 Schedule
==========

7.1 Slot Counter and Index
--------------------------

The slot counter counts 16 cycles and is aligned by the first ``sos`` after
the enable bit is set. A ``sos`` at the pins in cycle t places slot boundaries
(cycle 0) at t+4+16k. The slot at t+4 sends nothing, because its decision did
not exist, and the first ``slot_start`` is in cycle t+20. Once aligned, a
``sos`` at the pins in a cycle other than t+16k is ignored and flagged (SOS).
A missing ``sos`` has no effect.

The slot index s is the number of ``slot_start`` pulses since reset, modulo
256, so the first slot after reset has index 0. Slot N with index s uses entry
s of the live table, and the slices receive s[3:0] on ``slot_index``. The
index and the schedule word are held for the whole slot.

7.2 Enable
----------

The schedule reads the enable bit of CTRL in cycle 13 of every slot. When the
bit is 0 there is no ``slot_start`` at the next boundary and the counter is no
longer aligned, so a later enable needs a new ``sos``. Locks, lock timers and
the packet states are kept while dispatch is off, and no timer advances
without ``slot_start``. A packet that was in progress therefore resumes when
dispatch starts again, however long the pause.

7.3 Tables
----------

The schedule tables are two 256x64 SRAMs, live and shadow. Byte b of a word
holds the selects of one SE, bytes 0 to 3 for stage 1 SE 0 to 3 and bytes 4 to
7 for stage 2 SE 0 to 3 (section 4.2). Software writes and reads only the
shadow table. A swap request takes effect for the next slot with index 0,
which reads entry 0 of the new live table, and the request then clears. The
first slot after reset has index 0, so a swap requested before the first
enable applies from the first slot. After reset, table 0 is live and the
contents of both tables are undefined. Software fills the shadow table and
swaps before it enables dispatch.

Before a word leaves the top, every byte that is not a permutation of 0 to 3
is replaced by the identity (select_i = i) and the error PERM is flagged.

8 Reset
=======

``rst_n`` is active low and synchronous. It is registered at the west edge and
passed through three stages at the top, and every block and slice registers
the third stage once more, so all of them leave reset in the same cycle. The
AHB slave is reset from the first stage, so that it can take a transfer in the
first cycle after reset and hold it with wait states until the rest has left
reset. Every register has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. Registers without reset hold data only, and
the SRAM contents are not reset.

The queue control drops ``ing_ready`` from the third stage, one cycle ahead of
its own, so that the partner sees it within four cycles of the pin. The egress
merge drops the beat in the cycle in which its reset releases.

The core has one clock and one reset, and the slices are reset with the top.
A reset stops all traffic, and the link partners, which are not reset, learn
of it through ``ing_ready``. What is seen at the ports during and after a
reset is given in the interface, sections 2.3 and 5.

9 Errors and Faults
===================

Errors never pass into the network. A cell that breaks the link rules is
dropped at the ingress before it is queued, counted in DROPS and flagged in
ERR. The rules, their error bits and the credits of dropped cells are given in
the interface, sections 2.2 and 2.3.

A disagreement of the four slices is a hardware fault. It is flagged and
leaves the slices in equal states, with the outcomes below.

==================  ===========================================================
Error               Outcome
==================  ===========================================================
ACK_MISMATCH        The four acknowledges of a cell are neither all 1 nor all
                    0. The cell counts as not delivered and is retried, and
                    no slice changes a lock for it.
EGR_MISMATCH        The four pieces of an egress beat differ in valid,
                    first beat or source. ``egr_valid`` is low for that beat.
                    The flag is raised one cycle after the beat.
SLICE               The ``lock_expired`` pulses of the slices differ from one
                    another or from the mirror. The slices keep running.
PERM                A schedule byte is not a permutation. The identity is used
                    for that slot.
==================  ===========================================================

Note that a fault in the acknowledge path alone can make a cell that was in
fact delivered count as blocked. The cell is then sent again and appears twice
at the egress. The compare and the confirmed updates keep the slices equal,
but they cannot undo a delivery.

10 Sizes and Margins
====================

10.1 Rate
---------

A port carries 64 bits per cycle at 1.0 GHz, 64 Gb/s. Sixteen ports give
1.024 Tb/s. A slice carries 16 bits of every beat, 256 Gb/s.

10.2 Cell Buffer and Queue Depth
--------------------------------

A slice holds 16 bits of each of the 16 beats of a cell, 256 bits or four
64-bit words. With ``QUEUE_DEPTH`` 16, an input needs 16 x 4 = 64 words and an
SRAM that serves two inputs needs 128 words, which is the 128x64 macro. Sixteen
inputs need eight SRAMs per slice and 32 in all, and with the two schedule
tables the core has 34 macros.

The depth changes the macro and the top's cell count, not the throughput. Run
02a synthesized the top at each accepted depth, with the results below.

=================  ============  ============================================
``QUEUE_DEPTH``    Top cells     Cell buffer SRAM
=================  ============  ============================================
8                  35,808        ``fakeram7_128x64``, half used
16                 47,783        ``fakeram7_128x64``
32                 70,267        ``fakeram_256x64``, 42 um tall
=================  ============  ============================================

The depth stays at 16. At depth 8 the kit has no 64x64 macro, so the slices
would keep the same eight macros half empty. At depth 32 the 42 um macro does
not fit a slice band of 26.2 um, each band would grow by about 20 um, and the
top's count exceeds the sign-off size bar (section 10.5).

10.3 SRAM Bandwidth
-------------------

An input delivers 16 bits per cycle to a slice, one 64-bit word every four
cycles, and the network reads a cell at the same rate. Two inputs on one SRAM
need two writes and two reads every four cycles, which uses the single port in
every cycle. There is no spare access, which is why the rotation is fixed and
the SRAM serves no other client.

10.4 Credit Loop
----------------

A buffer is held from the first beat of its cell until its credit is at the
pins. With no blocking this takes 15 cycles for the rest of the cell, 10
cycles to eligibility, up to 15 cycles until the next decision, 3 cycles to
the next slot and 18 cycles to the credit pulse of that slot, 61 cycles or
about 3.8 slots in all. At full rate an input therefore needs about 4 buffers
plus the partner's own turnaround, and the 16 buffers leave about 12 slots
for blocked cells and retries before the partner must wait.

10.5 Cells and Area
-------------------

The requirements estimate 20,500 cells per slice and 19,000 at the top,
101,000 in all, and the area was first sized for about 6,000 flops per slice.
These figures are estimates. Synthesis at full depth gives the counts
below, each from the run named.

==================================  ============  ============  ==============
Figure                              ``sf_slice``  ``sf_core``   Run
==================================  ============  ============  ==============
Cells, estimate                     20,500        19,000        requirements
Cells at first synthesis            31,372        47,783        02, 02a
Cells at synthesis, two rows        39,856        48,493        20, 21
Flops                               8,229         11,744        02
Clock gates                         52            548           02
Cell area with scan flops (um2)     5,102         7,464         02
SRAM area (um2)                     2,889         1,404         macro sizes
Cells after placement               33,338        52,778        04, 05
==================================  ============  ============  ==============

The SRAM area is 8 x 16.72 x 21.6 um per slice and 2 x 16.72 x 42 um at the
top. Four slices and the top hold 173,271 cells at first synthesis. Most of
the excess over the estimate lies in registers that the pin timing demands.
The slice keeps four 64-bit word buffers per input in its cell stores (4,048
flops), and 3,433 flops lie in the network. The top has two 64-bit register
stages on every ingress and egress link (4,096 flops). The sign-off size
check allows 1.5 times the cell count set for each level, 61,500 cells per
slice and 57,000 at the top. Both levels are within it at depth 16, on the
stacked floorplan and on the two-row floorplan.

10.6 Strip
----------

The requirements fix the outline at five times as long as it is tall, and the
top's outline goal is 96,000 um2. The height is two slice heights and three
top regions, the north band, the row channel and the south band. The length
is the west end, two slice lengths and the middle channel. A length of five
heights within the goal allows at most 138.56 um of height, which with slices
of 320.976 x 57.6 um leaves at most 23.36 um to the three top regions
together. The outline is 692.55 x 138.51 um (95,925 um2), a whole number of
sites and of rows, with its parts listed below.

==================================  ============
Part                                Size (um)
==================================  ============
North band                          6.606
North row                           57.6
Row channel                         8.448
South row                           57.6
South band                          8.256
Height                              138.51
West end                            40.512
Two slices                          2 x 320.976
Middle channel                      9.624
East margin                         0.462
Length                              692.55
==================================  ============

The three top regions share their height by the port logic that each holds
(section 11.1). With scan flops and port buffers this is about 2,010 um2 in
the north band, 2,715 um2 in the row channel and 2,525 um2 in the south band
(run 21). Rows stop 0.27 um from the north and south edges of a slice and lie
on the 0.27 um row grid, and the slice rows stand on multiples of 0.192 um,
so the heights above give 22, 29 and 28 rows of 651.6 um, each about 52 %
full at the start. That is a little above the 50 % planned, because the
outline goal leaves no more height.

The middle channel is 9.624 um wide, within 10 um and half an M5 pitch off
the track grid, as a mirrored slice needs (section 11.1). The west end takes
what the length leaves, 40.512 um. It holds 6.48 um of plane control
registers at the pins, the two schedule tables of 16.72 um and about 17 um of
slot, AHB and reset logic, about 270 um2 with scan flops, so most of its
rows are left to repair buffers and the control fan-out.

The slice outline follows from the starting utilization of 48 % and the
5:1 strip. Synthesis with scan flops gives each slice 8,843 um2 of standard
cells and SRAMs, 2,889 um2 of it in the eight SRAMs and one buffer on every
lane wire included (run 20). At 48 % this needs a core of 18,423 um2. With
top regions and a middle channel of about 8 um and a west end of 40 um, a
slice of height H and length L gives a 5:1 strip when
40 + 2L + 8 = 5 (2H + 24), that is L = 5H + 36. With L x H near the
specification's die limit of 18,500 um2, H is 57.3 um and L is 322 um.

The slice die is then rounded to the pitches, so that every pin lies on a
track of the top in all four positions. Its length is a multiple of the site
(0.054 um) and of the M5 pitch (0.048 um), and its height a multiple of the
M4 and M6 pitches (0.048 and 0.064 um). The height rounds up to 212 rows
and their margins, and the length is then the longest multiple of 0.432 um
within the die limit. The resulting outline is listed below.

===================================  =========================================
Item                                 Value
===================================  =========================================
Die                                  320.976 x 57.6 um (743 x 0.432 um by
                                     300 x 0.192 um), 18,488 um2
Core                                 320.112 x 57.24 um, 212 rows, 0.432 um
                                     in from the west and east edges and one
                                     row above the south edge, 18,323 um2
Cells and SRAMs at the floorplan     8,843 um2, 48.3 %
Cells and SRAMs at global placement  9,117 um2, 49.8 %
===================================  =========================================

The die limit leaves no room for the lane repeaters at the start, so they
are not counted in the 48 %. Global placement adds them with the port
buffers.

Run 21 reads the slices from the abstract and timing models of the globally
placed slice, and the timing of both levels rests on the typical-only SRAM
models, so its figures are estimates.

10.7 Loop Budget
----------------

A slot is 16 cycles. The loop of section 5.1 uses 14 of them, two for each
route stage, one for each spread stage and link hop, three for the acknowledge
path, one each for the crossings to and from the top, and one for the
decision. The lanes between mirrored slices add no cycle (section 5.3), since
the dispatch and ``ack_ok`` of a far port cross the near slice and the middle
channel within the cycle of the near path, and so does the far acknowledge on
its way back. The two spare cycles are kept for a pipeline station that
placement may still need on a lane or on the slot control from the west end.
Such a station goes on the near path of the same signal too. The workload run
of the testbench reads 14 in LOOP on the RTL with mirrored slices.

11 Floorplan
============

11.1 Strip
----------

The core is a strip five times as long as it is tall, 692.55 x 138.51 um
(section 10.6). The ingress SerDes bank lies along the north edge and the
egress bank along the south edge. Each edge takes its pins in its bank's port
order, with port 0 at the west. AHB-Lite, ``sos`` and the other control pins
enter at the west end. The four slices stand in two rows of two. The east
slice of each row is the west one mirrored (MY), so that the inner edge of
the partition master faces the middle channel in both. The regions are
listed below from north to south, then from west to east.

==========================  ==============  ===================================
Region                      Size            Contents
==========================  ==============  ===================================
North band (top)            6.606 um        ingress pin registers, cell state,
                                            buffer allocation, credits and
                                            acknowledge compare of port p, in
                                            column p
North row                   57.6 um         ``u_slice0`` (R0), ``u_slice1``
                                            (MY)
Row channel (top)           8.448 um        priority queues, next-buffer links,
                                            packet state and retire logic of
                                            port p in column p, M7 landings on
                                            the pins of both rows, repeaters,
                                            clock trunk, control from the west
                                            end
South row                   57.6 um         ``u_slice2`` (R0), ``u_slice3``
                                            (MY)
South band (top)            8.256 um        tags of the 16 cells, dispatch
                                            register and egress merge with its
                                            pin registers of port p, in column
                                            p
Middle channel (top)        9.624 um wide,  lane connections between mirrored
                            both rows high  slices, control fan-out to the
                                            inner edge pins
West end (top)              40.512 um       schedule tables (16.72 x 42 um, MY,
                            wide, full      pins facing east) above and below
                            height          the row channel, AHB slave, slot
                                            counter, reset root, clock, scan
                                            and control pins
==========================  ==============  ===================================

The positions below follow from the slice abstract and the band widths
(``flow/sf_core/macros.tcl``), which also stops if any slice pin misses a
top track. The slice origins lie on multiples of 0.192 um in y, the pitch
common to M4 and M6, so the inner edge pins stay on their tracks. The west
slices stand on multiples of the 0.048 um M5 pitch in x. MY puts a pin at
x0 + 320.976 - x, so a mirrored slice keeps its north and south pins on the
M5 tracks, whose offset is 0.012 um, only with x0 + 320.976 at 0.024 um off
the grid. The east slices stand flush with the east edge of the core.

=============  ===========  ===========  ===========
Instance       x0 (um)      y0 (um)      Orientation
=============  ===========  ===========  ===========
``u_slice0``   40.512       74.304       R0
``u_slice1``   371.112      74.304       MY
``u_slice2``   40.512       8.256        R0
``u_slice3``   371.112      8.256        MY
=============  ===========  ===========  ===========

Port column p is an eighth of a slice length, 40.122 um. Ports 0 to 7 lie
over the columns of ``u_slice0`` from its west edge, and ports 8 to 15 over
those of ``u_slice1``, whose local column g lies over global port 15 - g. The
ingress pins of port p stand on M5 along the north edge of column p and the
egress pins of output o along the south edge of column o. The west edge
takes ``clk`` at the height of the row channel, where its trunk starts, the
plane control and AHB-Lite pins north of it and the scan pins south of it,
on M4.

The port logic is fenced by band and column for global placement
(``flow/sf_core/fences.tcl``), and the AHB slave, the slot counter with the
schedule registers and the reset root are fenced into the west end. A
register belongs to a fence by its name, a gate by its fan-in. A free cell
whose fenced loads all belong to one port joins the fence that holds most of
them, and one with no fenced load the fence that holds most of its fenced
drivers, such as the inverter behind a QN-only register. A port fence wins
over the west end. Each port fence
is one box over the whole width of its column, so that no cell can be
trapped between two fences. The west end fence reaches halfway from the
tables to the slices and leaves a strip beside the slices free for logic
shared by several ports. The fences are listed below with their cells at
the floorplan.

=============  =============================================  ==========  ===========
Fence          Registers                                      Cells of    Utilization
                                                              port 0
=============  =============================================  ==========  ===========
north p        ``pin_*``, ``cell_*``, ``free_map``,           741         52.0 to
               ``credit_*``, ``enq_*``, ``packet_*``,                     52.9 %
               ``wr_*``, ``ing_*``, ``ingress_errors``,
               ``link_open``, ``drops``, the cell clock
               gate; acknowledge compare
channel p      the rest of the queue control, with its own    1,323       56.1 to
               last reset stage, and ``dsp_buf``                          57.1 %
south p        ``tag_entry``, ``dsp_valid``, ``dsp_tag``,     826         50.1 to
               the tag and dispatch clock gates; egress                   50.4 %
               merge
west           ``u_ahb_regs``, ``u_schedule``,                2,029 in    6.3 %
               ``u_reset_tree``                               all
=============  =============================================  ==========  ===========

The port buffers of the fenced logic are made at the floorplan, each in the
fence of the port logic behind it, and held through the placer's buffer
removal. The scan ports of the slices are buffered after global placement.
After global placement the fences are removed, so that repair buffers can
be legalized beside the logic they serve. The floorplan check of the top
(``make check-floorplan-core``) holds the north band, the row channel and
the south band to at most 55 % after global placement. On the routed top,
``make check-phys`` holds the same three regions to 55 % again, the SLVT
share of each level to 28 % and every band and channel to at most 10 um.
The cell counts and fills above are those of run 21.

Each port block keeps its own last reset stage. Synthesis would merge the
48 equal registers into one, whose fan-out crossed the die in one cycle
(run 21), so the top's synthesis marks them to be kept
(``flow/sf_core/synth_canonicalize.tcl``). After repair and legalization
the north band, the row channel and the south band are 60.7, 58.4 and
54.5 % full (run 23h), and the first two exceed the limit of ``make
check-phys``. The hold buffers of the ingress inputs take 2.7 points of the
north band, the repeaters of the per-port status to the AHB slave another
2.7, and the queue-control nets that cross a slice row between the bands
most of the rest.

In the middle channel every lane is a swap of two neighbouring tracks
(section 5.3). The lane check (``make check-lanes``) lists every net between
the facing edges of two mirrored slices. It fails on a net that joins two
pins of the same name, two outputs, or pins that are not on neighbouring
tracks of one layer, and on a ``fwd_`` or ``far_`` pin that is on no such
net, the far outputs (``fwd_out_*``) aside. On the floorplan of run 21,
with the egress pieces still lanes, it listed 1,008 lane nets in each row,
1,252 of them on M4 and 764 on M6. The slice of run 22 has 832 lane nets
per row, and the lane check has not been run on a top built from it.

11.2 Slice
----------

A finFET process has its fins in one direction, so a macro can be placed
only in R0, R180, MX or MY. The 128x64 macro is 16.72 x 21.6 um with its
pins on the west edge on M4, and its obstructions cover M1 to M4. Over an
SRAM only M5 and M6 pass, and M6 alone carries horizontal wires.

The slice is 320.976 x 57.6 um (section 10.6) and is built in local
numbers (section 4.5). It has eight port columns of 40.122 um, counted from
the west edge of the master, and near input and output g have their north
and south pins in column g. The inner edge is the east edge of the master,
which faces the middle channel in R0 and in MY alike.

The eight SRAMs stand in one row under the north edge, and no two share a
vertical cut. A cut through one SRAM then keeps the 35 um of rows below it
with their M2 and M4 tracks, where two SRAMs above each other would keep
about 13 um. SRAM j serves local inputs 2j and 2j+1. The near SRAMs 0 to 3
stand under the columns of their inputs. The far SRAMs 4 to 7, whose
traffic enters at the inner edge, stand in the east half. SRAMs 6 and 7
face a channel of 24 um, which holds both their cell stores and stage 1
SE 3 (about 780 um2) over the full height of the slice, so that no SRAM cut
runs through quarter 3. Near SRAM 3 stands last, in column 7, with its cell
store in a gap of 5.4 um before it and under it, and the inner end of
17.3 um beyond it holds no SRAM. Every net between the inner pins beside
the SRAM row and the logic below it turns in that strip. The SRAMs are listed below
from west to east. All stand at y = 35.904 um, flush with the
north core edge, and rows stop 0.54 um from every macro edge (run 01).

======  =======  =======  ===========  ==========================
SRAM    Inputs   x (um)   Orientation  Pins
======  =======  =======  ===========  ==========================
0       0, 1     58.104   MY           east, channel with SRAM 1
1       2, 3     85.644   R0           west, channel with SRAM 0
2       4, 5     161.028  R0           west
4       8, 9     178.848  MY           east, channel with SRAM 5
5       10, 11   206.334  R0           west, channel with SRAM 4
6       12, 13   224.154  MY           east, channel with SRAM 7
7       14, 15   264.870  R0           west, channel with SRAM 6
3       6, 7     287.010  R0           west
======  =======  =======  ===========  ==========================

Every vertical cut through an SRAM may carry at most 60 % of the horizontal
tracks left at that cut, counted on the globally placed netlist. A net
crosses a cut where the box of its pins spans it. The tracks left are the
M2, M4 and M6 tracks that no SRAM obstruction or supply wire covers, 2,331
at a cut through one SRAM. The floorplan check takes a cut every 0.5 um,
from 0.25 um inside the SRAM's edges, because the nets that end on the SRAM
pins at an edge do not cross it. The worst cut of each SRAM in run 22j is
listed below with that of run 20, whose far SRAMs 6 and 7 stood at the
inner end with their cell stores under them and in a channel of 10.8 um.

======  ========  ======  ======  ==============
SRAM    x (um)    Nets    Share   Run 20
======  ========  ======  ======  ==============
0       74.354    960     41.2 %  41.6 %
1       85.894    974     41.8 %  45.2 %
2       161.278   1,127   48.3 %  55.5 %
4       194.598   1,123   48.2 %  53.1 %
5       208.584   1,195   51.3 %  55.2 %
6       226.404   1,120   48.0 %  59.8 %
7       279.620   1,228   52.7 %  61.1 %
3       287.760   1,179   50.6 %  53.5 %
======  ========  ======  ======  ==============

In run 20 the cut through SRAM 7 carried the lanes (442 nets), the logic of
quarter 2 (about 220) and the cell stores of quarter 3 (about 200). Two
changes took it down. The channel between SRAMs 6 and 7 now holds quarter 3
whole, which alone gave 57.1 % at the worst cut (run 22f). The egress
pieces of the far outputs no longer pass through the mirror (section 5.3),
which took 176 pins off the inner edge and 154 nets off the innermost cuts.

Some logic is fenced, so that the placer keeps each group where its data
enter and leave. A fence is one rectangle clear of the SRAMs, because the
global placer spreads a fence's members over the bounding box of its
boxes. The fences are listed below. Bands of free rows stay along both long
edges, 11 rows under the SRAM row and 20 rows over the network, for the
pin registers and port buffers of the north pins, and a corridor of 12 rows
along the south edge for those of the south pins. Quarter 1 (cell stores 2
and 3, stage 1 SE 1, slot timer 1 and the dispatch capture of inputs 4 to
7) is not fenced, because its SRAMs stand apart and the rows around them
are the only free rows of the east half.

========  ==========================================  =================  =======
Fence     Members                                     Box x (um)         Fill
========  ==========================================  =================  =======
near0     cell stores 0 and 1, stage 1 SE 0, slot     41.364..102.904,   46.9 %
          timer 0, dispatch capture of inputs 0 to 3  rows 10..117
network   stages 2 and 3, link registers in front of  103.984..151.308,  47.0 %
          stage 2                                     rows 10..191
far2      cell stores 4 and 5, stage 1 SE 2, slot     178.308..231.694,  50.8 %
          timer 2                                     rows 10..117
far3      cell stores 6 and 7, stage 1 SE 3, slot     242.494..263.250,  65.3 %
          timer 3                                     all rows
inner     pin registers and dispatch capture of       287.010..311.904,  33.7 %
          inputs 8 to 15, output and acknowledge      rows 0..129
          registers of outputs 8 to 15
========  ==========================================  =================  =======

The inner fence holds every register that a lane pin times at 170 ps. It
takes the rows under SRAM 3 and stops 8.64 um short of the inner edge.
The port buffers join no fence and stand between it and the pins, and the
wires from the pins beside the SRAM row come down through that strip.
Quarter 3 stands 1.62 um clear of the pin edges of SRAMs 6 and 7, where
their pin wires turn down into the channel. The network stands between
quarter 0 and SRAM 2, so that the links from stage 1 and to stage 4 cross
the middle of the slice once.

The pins are listed below by edge. North and south pins lie on M5 and are
spread over their column with 0.5 um kept free at each column edge. ``clk``
stands on M5 at the middle of the north edge.

=====  ======  ========================================================  ======
Edge   Layers  Pins (on the inner edge from north to south)              Count
=====  ======  ========================================================  ======
North  M5      in column g, ``wr_*``, ``ack`` and ``ack_ok`` of near     8 x 48
               input g, then ``thru_wr_*``, ``pass_ack`` and
               ``thru_ack_ok``
South  M5      in column g, ``dsp_*`` and ``out_*`` of near port g,      8 x 56
               then ``thru_dsp_*``
Inner  M4, M6  lane pairs of ``wr_*``, ``ack_ok`` and ``ack``            384
               (y 38.8 to 57.1 um)
Inner  M4, M6  ``rst_n``, ``slot_*``, ``sched``, ``lock_*``,             89
               ``mirror`` and ``scan_*`` (y 30.3 to 38.8 um)
Inner  M4, M6  lane pairs of ``dsp_*`` (y 17.3 to 30.3 um)               272
Inner  M4, M6  ``fwd_out_*`` of local outputs 8 to 15 (y 0.5 to          176
               17.3 um)
=====  ======  ========================================================  ======

On the inner edge bit b of ``fwd_X[i]`` stands on the track next to bit b
of ``far_X[7-i]``, on the same layer, for every lane bus X. MY keeps the
height of a pin, so in the middle channel every lane connection is a swap
of two neighbouring tracks. The pairs are spread evenly over the free track
pairs of both layers in their span, lane 0 to the north, and 560 of the
921 inner pins lie on M4 and 361 on M6. The floorplan check holds every pair to
one layer and one track pitch apart.

The slice grid has M1 and M2 followpins, M5 straps 0.12 um wide at a
2.7 um pitch and M6 straps 0.16 um wide at a 5.4 um pitch, and extra M5
straps 0.312 um wide at 2.7 um over each SRAM that join its M4 rails to the
M6 straps. The 11 VDD and 11 VSS straps on M6 are the supply pins. An SRAM
draws 6.9 mW in the workload, most of the slice's 84 mW, and its drop lies
mostly in the vias from M6 through M5 to its rails. The table below gives
the worst drop that ``signoff`` read for each grid, against the 0.70 V of
the typical corner. The first four rows come from the routed slice of run
24j with only the grid built again, the last from run 35.

============================================  ==============  ==================
Grid                                          Worst drop      Where
============================================  ==============  ==================
Core M5 at 5.4, SRAM M5 0.12 at 5.4 (24j)     1.04 %          every SRAM
Core M5 at 5.4, SRAM M5 0.12 at 2.7           0.63 %          every SRAM
Core M5 at 5.4, SRAM M5 0.216 at 2.7          0.59 %          rows between SRAMs
Core M5 at 2.7, SRAM M5 0.216 at 2.7          0.46 %          every SRAM
Core M5 at 2.7, SRAM M5 0.312 at 2.7 (35)     0.400 %         every SRAM
============================================  ==============  ==================

At a 5.4 um core pitch the rows in a gap between two SRAMs were fed from a
single strap pair, and cells 5 um from it dropped 0.56 %. The slice uses
13 % of M5 for signals (run 25), so the denser M5 costs no routing.

The slices of runs 13 to 19 were 642 x 26 um and stacked, and their SRAMs
filled 83 % of the slice height. Over an inner SRAM 360 to 580 nets met
about 430 tracks, and every arrangement of the SRAM groups overflowed
40,000 to 61,000 at global route.

The slice of this section still overflows at its inner end, 1,365 at global
route after its clock tree in run 22j. The routes of run 24 are listed
below. Each is a global route after the tree with five congestion passes
and the platform's 0.25 reserve, unless the row says otherwise.

=====  ===============================================  ========  ==========  =========
Run    Change                                           Overflow  Setup (ps)  Hold (ps)
=====  ===============================================  ========  ==========  =========
24a    M6 straps 0.16 um, SRAM M5 straps at 5.4 um      934       -107.0      -88.5
24a    the same database with M4 and M6 reserves of     754
       0.10 (scratch)
24c    far-input registers fenced beside SRAM 3         1,821
24d    placement density 0.55                           1,918
24e    edge strip 12.96 um (global placement diverged)  not run
24f    24a with two cycles from ``mirror``              1,802     -42.1       -27.6
24g    far outputs on the south edge of the inner       3,667
       column
24h    24f with a partial blockage of 40 % over the     1,260     -36.4       -24.2
       east 12 um of the inner fence
24j    24h with reserves of 0.15 on M4 and M5 and       0         -14.9       -21.3
       none on M6
=====  ===============================================  ========  ==========  =========

The overflow of 24a lies on M2 (51), M3 (15), M4 (160), M5 (200) and M6
(508). Its worst setup path starts at ``mirror``, which has two cycles from
24f on (section 5.4). Its worst hold endpoint is clocked by a leaf net of
the cell store of SRAM 3 that detoured, with route guides about four times
the 64 um between its pins. Small changes move the overflow between about
900 and 1,900. The slice therefore has no routing margin at its inner end,
and no placement change tried removes the overflow. The partial blockage
of 24h spreads the registers of the inner fence under SRAM 3 during global
placement only and is kept. Along the lane path under the SRAM row M6 is
85 to 95 % of its capacity and M4 90 to 110 %, counted from the route
guides of 24h, so the margin is
missing on the whole path, not only at the inner end. M6 is the slice's top
layer and holds no pins, so the global router keeps no reserve on it and
0.15 instead of 0.25 on M4 and M5, and the slice then routes globally
without overflow (24j).

11.3 Layers and Bus Plan
------------------------

The partitions route on M1 to M6 and the top on M1 to M7, where M7 is the
only top signal layer over a partition and runs north to south. M8 and M9
carry power only. The slice abstract obstructs M1 to M6 over the whole slice
outline, its pins included, which the top reaches at the slice edges. The
abstract as written covered only the extent of the slice's own shapes, which
left a strip of 0.432 um along the master's west edge open on every layer,
so the view writer (``flow/scripts/write_views.tcl``) draws one obstruction
over the whole outline on each of M1 to M6. The cut layers stay open for the
top's supply vias onto the slice's M6 pins.

The global router keeps half of M7 free wherever M6 below it is
obstructed, for the fat vias it expects there, so over a slice it counts 4
of the 8.9 M7 tracks of a routing cell. M7 is therefore not derated at the
top, and neither is M6, because the lane pins stand on nearly every free M6
track of the inner edges and each lane runs on the track of its pin
(``flow/sf_core/fastroute.tcl``). The other layers keep the platform's
0.25.

The buses that cross or pass a slice are given with their widths in the
Bochum-SF Bus Plan and summarized below, per row and direction. None has a
pipeline station.

==========================  ============  ==================================  ============
Bus                         Width         Path                                Layers
==========================  ============  ==================================  ============
Ingress pieces for the      8 x 22        ``thru_wr_*`` north pins, through   M4, M6; M5
mirror                                    the owner, ``fwd_wr_*`` to the      jogs in the
                                          mirror's ``far_wr_*``               channel
Dispatch for the mirror     8 x 17        ``thru_dsp_*`` south pins, as       as above
                                          above
``ack_ok`` for the mirror   8             ``thru_ack_ok``, as above           as above
Far acknowledges            8             ``fwd_ack`` to the owner's          as above
                                          ``far_ack`` and ``pass_ack``
Egress pieces for far       8 x 22        ``fwd_out_*`` across the middle     M2 to M6
outputs                                   channel, lengthwise in the row
                                          channel (north row) or the south
                                          band (south row) to the egress
                                          merge
Column buses to the other   41 and 61     straight over the nearer slice in   M7
row                         per column    the port's column
Control from the west end   115           row channel to the middle channel,  M2 to M6
                                          then up and down it
==========================  ============  ==================================  ============

A lane pair crosses the middle channel as a swap of two neighbouring tracks
on M4 or M6, with a short M5 jog on each net and a bridge on another
horizontal layer. The channel carries 832 such swaps per row, and the 176
egress pieces of each slice's far outputs leave it toward the row channel
or the south band.

11.4 Corridor Demand at the Top
-------------------------------

The top's corridors are at most 10 um wide, and the outline goal of
96,000 um2 leaves them no more. ``make report-corridors`` counts, at cuts
every 5.4 um, the signal nets that must cross each cut inside a corridor
against the tracks left there after the supply straps, their via stacks and
the global router's reserves (M2 0.25, M3 to M5 0.15). A net that could
cross in another corridor at no extra length counts in each as open, and
the bound leaves the open nets out. The table below gives the worst cut of
each corridor on the top's repaired placement of run 26, before its tree
and hold buffers.

================  ==========  ======  ========  ========  =====  ===============
Corridor          Cut         Nets    Of them   Tracks    Bound  Largest kind
                                      open
================  ==========  ======  ========  ========  =====  ===============
South band        x 390.0     326     67        371       70 %   egress pieces
                                                                 (198)
Row channel       x 340.2     389     76        386       81 %   egress pieces
                                                                 (154)
North band        x 64.8      212     12        302       66 %   repair buffers
Middle channel,   y 75.8      471     7         515       90 %   egress pieces
vertical                                                         (338)
Middle channel,   y 59.6      114     0         252       45 %   lanes (114)
across
================  ==========  ======  ========  ========  =====  ===============

The 704 far egress pieces of the four slices need about 80 to 90 % of the
tracks that the row channel and the middle channel offer where they
converge. The global route after the tree overflowed there in runs 24u to
26, and that overflow was first read as a lack of tracks. It was not. The
global router halves a layer's capacity wherever the layer below is
obstructed, for the fat vias it expects, and so counted 4 of the 8.9 M7
tracks of a routing cell over every slice, where no via can land. Column
buses that met five to a column overflowed over a whole slice, and the
router's detours around them filled the corridors. The global route
script therefore doubles M7 and halves it again outside the slices
(``SF_GRT_BLOCK_LAYER``). With that, the top's global route after the tree
has no overflow (run 27), and the corridors carry the 22-bit far pieces.

The far pieces are driven only by the slice's output cells, over up to
183 um from the middle channel to the egress merge in the south band.
Placement estimates put their flops' ``D`` pins at the slew limit, so no
repair buffered them, and once routed they read up to 729 ps of slew at SS
(run 29); the slow edge also raised the flops' hold time. Buffering every
net longer than 100 um after the tree (``SF_MAX_WIRE_LENGTH``, 698 buffers
in 662 nets, 199 of them far pieces) cured their hold on placement
estimates, but the buffers were legalized up to 31 um off their wires, the
nets that reach them crossed the slices, and the global route overflowed
by 151 and lost 64 ps of setup and 82 ps of hold (run 31). The setting is
left unset, and the ECO round repairs their slew on the routed wires.

12 Clocking
===========

``clk`` enters at the west edge at the height of the row channel. The top
builds a trunk along the row channel to the middle channel, with branches of
equal delay to the four slice clock pins and to its own registers in the
bands, the channels and the west end. A slice's clock pin stands at the
middle of its north edge, at x = 200.6 um in the west slices and 532.0 um in
the mirrored ones. The south row's pins lie on the row channel itself, and
the north row's on the north band, which the trunk reaches over the north
row on M7. The SRAM clock pins hang on the register tree, not on a separate
macro tree. Every path between the levels starts or ends at a slice pin
register, so the top balances its registers to the slices' insertion delay.

The tree builder puts every sink that is not a register on one macro tree and
delays the whole register tree to match it. With the 548 clock gates of the
top on that tree together with the slices, the top's registers came out at
900 to 1,065 ps (run 12). The clock pins of the SRAMs and of the clock gates
are therefore cut before the tree is built and joined afterwards to the
register leaf nearest to each (``flow/sf_core/pre_cts.tcl`` and
``post_cts.tcl``), so that the macro tree serves only the four slice clock
pins. An SRAM and a clock gate both take the leaf buffer's output, and a
gate gets the x4 cell, because no tree is built below it. With the x1 cell
on the leaf outputs the gated registers came out up to 150 ps after the
others (run 12). Until run 24 a gate took the leaf buffer's input instead
and stood in for a leaf buffer, but the 856 gates of the two-row top then
hung on 90 nets of the level above, a median 67 um from their drivers, and
came about 200 ps late at FF (run 24u). The slice was built before this change,
with the SRAM part alone (``flow/scripts/pre_cts.tcl``), which is the same
for a level without clock gates.

A gate that stands in for a leaf buffer must not drive much more than one.
From run 19 on, the register tree's leaf buffers serve at most 6 registers
within 15 um, and a gate with more than 8 registers is split into clones
with the same enables, each clocking a group of nearby registers and hung on
its own nearest leaf. The schedule table's gate had driven 64 registers with
1.25 ns of clock slew in the routed top (run 16). On the placed top of run 19
the two changes narrowed the ungated registers from 635-885 ps to
632-810 ps and the gated ones from 674-975 ps to 668-847 ps.

The built tree of run 29 still left the registers 699 to 868 ps at SS on
placement estimates, the leaves 100 ps apart and the gated registers one
gate delay after their leaf's own registers, and sign-off read 108.5 ps of
port skew and 58 clock pins over the 60 ps slew limit on the routed top.
From run 30 on, a gate is also split when its registers span more than
20 um (half perimeter). A dispatch gate of run 29 clocked 8 registers over
86 um, from the south band to the row channel, with 158.6 ps of clock slew
at TT. After the gates and SRAMs are hung, ``flow/sf_core/balance_cts.tcl``
sets the registers' 90th percentile of arrival as the target and inserts
BUFx2 cells, each counted as 25 ps, ahead of every branch whose latest
register is early, from the root down, so that a branch shares the delay of
the cells above it. The registers of a net that also drives a gate get cells
of their own, the one next to them a BUFx8. The slice clock pins keep the
macro tree as built. In run 30 three passes placed 1,916 cells and took the
registers from 704-876 ps to 785-843 ps at SS on placement estimates. A
target at the 99th percentile (run 30a) needed 2,476 cells, and hold repair
after it inserted 16,309 buffers.

The tree is built for the resistance of M5 (``set_wire_rc -clock -layer
M5``), so its inner nets are routed on M5 to M7 and only the leaf nets
reach down to M2. Routed from M2, as every net was up to run 27, the
clock of the schedule registers came 141 ps later on the global routes
(974 ps at SS instead of 833 ps).

The budgets below hold at the slow corner. The first ones (150 ps of slice
insertion, 320 ps at the top) were set before any tree had been built. They
are replaced here by budgets drawn from the trees of runs 11 and 12, where a
slice measured 324 to 375 ps from its clock pin to its registers and SRAMs,
and the slice clock pins of the top lay within 18 ps of each other. They are
targets for the next tree of the top, which misses them (runs 12 and 16).

=============================================  ===============================
Item                                           Budget
=============================================  ===============================
Slice insertion, clock pin to registers        at most 400 ps
and SRAM clock pins
Skew inside a slice                            at most 60 ps
Core clock pin to the four slice clock pins    equal within 20 ps
Top insertion, core clock pin to top           at most 750 ps, and within
registers                                      20 ps of the mean arrival at
                                               the slice registers
Skew between communicating registers of        at most 40 ps
the two levels
Registers on port paths (``ing_``, ``egr_``,   within 30 ps of the mean
``ahb_``)                                      arrival
=============================================  ===============================

Clock gates are used only at the top, where a wide register group has a
clear enable: the tag store and link entries, the cell and dispatch registers
of each input, the schedule table interface and the AHB registers, 548 gates
in all. The slice has none. Its gated registers load on an enable instead,
because the tree builder balanced the gated branches only coarsely against
the register tree and left 120 ps between the earliest and latest registers
of a slice (run 11).

13 Power Grid
=============

The slices use M1/M2 followpins and M5 and M6 straps, with their supply pins
on M6. The SRAMs' M4 rails run east to west across each macro, and the
vertical M5 straps cross them and join them by vias. The top has an M8/M9
mesh over the whole die, dropped through M7 straps of 0.288 um, a VDD and a
VSS strap every 10.8 um, onto the slices' M6 straps and onto its own M5/M6
grid in the bands and the west end. The M7 straps were 0.544 um up to run
21; the narrower ones give the column buses over the slices about a routing
cell of M7 back at every pair. Between the slices, in the middle channel,
the top's grid has no M6 straps, because there they lay across the tracks
of the M6 lane pins, and the channel's rows are fed through its M5 straps.
The drop of the narrower straps has not been measured. From run 30 on, M8
and M9 are straps of 1.6 um and 1.7 um, a VDD and a VSS strap every 5.4 um
on each layer, because the deck allows M9 no wider than 2 um (M9.W.5) and
the 8.0 um straps of run 29 broke that rule at 62 places. The package bumps
keep their places, in columns 21.6 um apart on each rail with those of VSS
10.8 um east of those of VDD, and each column takes four feed points, 34.5 um
apart along it, 128 on VDD and 124 on VSS in all. An 8 um pad around each
point covers at least one M9 strap of its rail. Sign-off reads the points
from ``signoff/sf_core_sources.toml``, which ``make power-sources`` writes
from the floorplan.

The grid change was judged on the placed top of run 29 with OpenROAD's own
analysis, the same feed points and the flow's default activity. The table
compares the worst drop of each grid.

============================================  ==========  ==========
Grid                                          VSS         VDD
============================================  ==========  ==========
M8 at 21.6 um, M9 straps of 8.0 um (run 29)   7.01 mV     7.02 mV
M8 at 21.6 um, M9 straps of 1.7 um            7.40 mV     not run
M8 and M9 straps at 5.4 um (run 30)           5.93 mV     6.88 mV
============================================  ==========  ==========

The straps were 1.6 um wide up to run 16. Run 17 traced the top's drop of
38 % to the slice views, which gave each supply pin as one shape 642 um long,
so that the analysis drew a slice's whole current at the middle of five
straps. With the pins written in pieces of one M5 strap pitch the same grid
dropped 5.2 % at its worst point, and M9 carried most of it: a tenth of the
M9 resistance alone brought the drop to 1.9 %, a tenth of all the other
layers' to 4.7 %. Straps of 8.0 um took it to 2.6 % in the same replica of
the analysis, on the routed top of run 15.

The 3 % static IR-drop limit per rail is split between the levels, because
their drops add. Nearly all current crosses the top's M8/M9 mesh from the
feed points, while a slice is fed over M6 pins spread along its whole length,
so the top takes 2.5 % and a slice 0.5 %. The shares are of 0.63 V, the
slow corner's supply, which makes 15.75 mV for the top and 3.15 mV for a
slice. Sign-off judges a drop against the 0.70 V of the typical corner, so
its limits state the same shares as 2.25 % and 0.45 %.

The grid was planned with estimates. The macros draw 4 mW per 128x64 and
5 mW per 256x64, 32 x 4 + 2 x 5 = 138 mW, and with at least 60 mW of logic
the core was planned at about 200 mW on 0.07 mm2, about 2.8 W/mm2. A top
mesh fed at a 50 um pitch was estimated at 2.3 to 3.0 % for this density.
The drop of a mesh grows with the square of the feed pitch at a given
current density, so at 45 um it falls to (45/50)^2 = 0.81 of that, 1.9 to
2.4 %, within the 2.5 % share. A slice fed over its M6 pins was estimated
at about 0.2 %.

Sign-off measured the power with the activity of the workload run. The
figures rest on the typical-only SRAM models and are estimates. They are
listed below with the drop that sign-off found at the worst point of each
rail, in mV and as a share of 0.63 V.

==============================  ==========  ======================  ====
Level                           Power (mW)  IR drop, VSS / VDD      Run
==============================  ==========  ======================  ====
``sf_slice``                    84.6        2.8 / 2.8 mV,           35
                                            0.44 / 0.44 %
``sf_core``, four slices and    385.9       9.85 / 7.91 mV,         35
schedule tables included                    1.56 / 1.26 %
==============================  ==========  ======================  ====

Both levels are within their shares. ``make check-ir-sum`` adds the two
drops from the sign-off reports to 12.65 mV on VSS and 10.71 mV on VDD,
2.01 % and 1.70 % of 0.63 V, within the 3 % limit (run 35).

14 Scan
=======

Every flop is a scan flop. ASAP7 ``SDFH`` has only a QN output, so every
chain inverts at each flop and a shifted pattern arrives inverted when the
chain length is odd. No chain holds more than 2,500 flops. A slice has four
chains and the top five of its own, because run 05 found four too few for
the 11,744 flops of the top (run 02). The core's ``scan_in[20:0]`` and
``scan_out[20:0]`` carry the top's chains on bits 0 to 4 and the chains of
slice k on bits 5+4k to 8+4k. The chains are stitched after placement, and
``scan_out`` is tied low in the RTL.

The chains traced by ``make check-scan-shift`` are listed below. All of
them come from the stacked floorplan, and the netlists of the two-row
floorplan have not been traced.

=======================  ==============================================  ==========
Chains                   Flops                                           Run
=======================  ==============================================  ==========
4 of a slice             2,068 and 2,069 each, 8,274 in all, on the      14
                         slice with its tree
21 of the core           45,041 in all, the longest 2,389, on the final  15, 16, 19
                         netlists
5 of the top             11,945 in all, 2,389 each, the core's 45,041    15, 16, 19
                         less four slices of 8,274 (run 14)
=======================  ==============================================  ==========

The stitching orders the flops by place only, so most chains end on a flop
without reset. On the netlists of the first pass 15 ``scan_out`` bits were
unknown after reset in mode ``func`` (``make check-four-state``). The top
therefore drives each of its 21 ``scan_out`` ports through an AND with
``scan_en`` (``flow/sf_core/post_global_place.tcl``, cells
``scan_out_gate_<k>``): the port is 0 while ``scan_en`` is 0, as the RTL ties
it, and carries the chain in shift. This covers the slices' chains too, since
they leave the core through the same ports; the slices' own ``scan_out`` pins
stay ungated inside the core. Each of the 16 ``scan_in`` ports that feed a
slice passes an AND with ``scan_en`` as well. In ``func`` the slice pin then
holds 0 and no path starts at the port, where run 23i had its worst setup of
-256.6 ps. Up to run 29 these gates were added in layout, and sign-off's
equivalence checks found the slices' ``scan_in`` pins different from the
synthesised netlist. From run 30 the gates stand in the RTL
(``slice_scan_in`` in ``sf_core.sv``), and the flow only checks that no
slice ``scan_in`` pin hangs on a port's net.

Shift runs at 100 MHz in mode ``shift``. There ``scan_en`` is an ordinary
input with its 4 ns budget, so its change at every scan mux and clock-gate
test pin is timed. In mode ``func`` it is held at 0. Clock gates take
``scan_en`` as their test enable.

15 Verification
===============

15.1 Testbench
--------------

A slot-level reference model in SystemVerilog (``model/sf_ref_model.sv``)
predicts every egress beat and every credit from the ingress stimulus, with
the same schedule, spread rotation, arbitration order, locks and aborts. The
self-checking testbench of ``sf_core`` (``tb/sf_core_tb.sv``) uses it as its
scoreboard and also checks order per input, output and priority, loss and
duplicates. It is written from this specification independently of the RTL.
The link partners and the bus master check the credit count and the AHB-Lite
protocol on their own. Its runs are listed below.

========================  ======================================================
Run                       Checks
========================  ======================================================
``test=workload``         40 % uniform random load with one-cell and multi-cell
                          packets, prints ``offered_load_pct``,
                          ``accepted_load_pct`` and ``loop_cycles``
``test=contention``       arbitration and priorities, a cell blocked in slot N
                          leaves in slot N+1
``test=packets``          locks, continuations, wrong destination, first cell
                          while a packet is open
``test=errors``           every link error, its ERR bit, DROPS, credits, ``irq``,
                          DROPS held at 0xFFFF after 65,535 drops and cleared by
                          a write
``test=credits``          ``ing_ready`` order, credit count, a long aborted
                          packet, reset of the core alone
``test=ahb``              registers, ERROR responses, table window, swap, PERM,
                          wait states of each transfer, register and table
                          reads directly behind a write
``test=reset``            reset in mid-traffic with partners not reset, AHB
                          access in the first cycle after reset, a cell in the
                          first cycle after ``ing_ready`` rises, reset with
                          acknowledges in flight
``test=sos_phase``        enable and ``sos`` over the four rotation offsets,
                          late ``sos``, disable longer than ``lock_limit``
``test=starvation``       two long packets meeting in stage 3 under a rotating
                          stage 2 table, ties at every stage 4 output
``test=timeout``          lock timeout against a late continuation, on every
                          input, and lock limits of 1, 2 and 200
``test=ahb_swap_read``    every register field read in the data phase of its
                          own write, swap request seen in CTRL[8] and
                          STATUS[1] and taken at the slot with index 0
``test=ahb_reset_error``  ERROR response and a register read with ``rst_n``
                          falling in the address phase or in the first ERROR
                          cycle, register read in the first cycle after reset
========================  ======================================================

The testbench keeps its stimulus clear of the windows in which the interface
leaves the order free (interface, section 7), and of a dropped cell that is
also truncated. The model reports stimulus in such a window as an error, so
those outcomes are not checked.

15.2 Unit Benches
-----------------

Three small benches, run by ``make test``, cover what the core's ports cannot
reach. ``tests/sf_slice_r1_tb.sv`` drives one slice, withholds ``ack_ok`` for
a granted first cell and checks that no lock is taken, and it checks the
rotating order, the lock timer and a reset in mid-slot. With ``+fault=ack_ok``
or ``+fault=rank`` its scoreboard expects a faulty slice and the run must
fail. ``tests/sf_egress_merge_tb.sv`` drives the merge with pieces that
disagree in valid, first beat or source and checks that ``egr_valid`` stays
low and the error is flagged. With ``+fault=src`` it must fail.

``tests/sf_slice_mirror_tb.sv`` drives a slice with ``mirror`` 0 and one
with ``mirror`` 1 with the same global traffic, each on its own pins, with
random schedule words, random offsets, packets, blocked heads and withheld
confirmations. It compares their acknowledges per slot and global input and
their egress pieces per global output and beat, checks both against a
reference network in global numbers, checks lone cells end to end, and checks
that every lane wire passes its pin in the same cycle. With
``+fault=pins_only`` the second slice gets ``mirror`` 0 and is renumbered at
its pins alone, the case of review R19, and the run must fail.

15.3 Protocol Models
--------------------

Two Murphi models run with ``make model``, outside CI. Each finishes within
five minutes.

The message model (``model/murphi/sf_messages.m``) has two inputs, two
outputs, two priorities, two buffers per input, packets of one and two cells
and a lock limit of 2. It checks that a locked output passes only its owner's
continuations, that cells of one input and priority leave in order, that no
accepted cell is lost or duplicated except by a specified abort, that credits
never exceed buffers, and that traffic always drains. It takes slots as single
steps and leaves out timing inside a slot, slice disagreement, link errors and
truncated cells, reset and ``ing_ready``, the credit queue, the eligibility
delay and stages 1 and 2. A loss at stage 3 against other ports and the winner
of a tie are free choices in every slot. The deadlock check stops new traffic
and reports a step that changes nothing, so a cycle of changing states without
new cells would not be caught.

The pipeline model (``model/murphi/sf_pipeline.m``) follows one output and one
priority cycle by cycle, with two inputs sharing one SRAM, two slices of which
one may drop or swap its stage 4 grant, and all four rotation phase offsets.
It checks that the slices never differ in lock state, that a read never uses
another slot's buffer, that a buffer is never freed before its last read, and
that the decision of slot N+1 sees the acknowledge of slot N. It leaves out
stages 1 to 3, the write side with its eligibility delay, credits, ingress
checks other than the close on abort, reset and faults on the acknowledge path.

The models showed four faults in the rules as first written, and each is fixed
in this specification and has a directed case in ``test=timeout`` or
``test=sos_phase``. An abort closed whichever packet was open at the ingress,
so a following packet lost its continuations (section 3.3). The discard mark
outlived its packet and discarded the next packet's continuation. A discarded
buffer was freed in the decision while the slice still read it until cycle 16.
A slot boundary without ``slot_start`` must not restart the slice's held
capture. The models also settle that the slot which confirms a first cell does
not count toward the lock timer, in the slice and in the mirror alike.

15.4 Results
------------

The results on the RTL and on the placed levels are listed below.

===========================================  ==================================
Check                                        Result
===========================================  ==================================
``signoff`` lock, design and bench,          PASS, all twelve runs
``sf_core``
``signoff`` lock, design and bench,          PASS, through the core testbench
``sf_slice``
Workload figures                             offered 40.00 %, accepted
                                             40.13 %, LOOP 14 cycles
``make test``, three unit benches            PASS, and each fault run fails as
                                             intended
``signoff`` mutants, ``sf_slice``            PASS, 27 of 30 caught (all) and
                                             20 of 20 (control)
``signoff`` mutants, ``sf_core``             PASS, 27 of 30 caught (all) and
                                             17 of 20 (control)
``signoff`` coverage, ``sf_core``            PASS, 100 % of 817 lines and 291
                                             branches, one exclusion (credit
                                             count saturation, unreachable)
``signoff`` coverage, ``sf_slice``           PASS, 100 % of 244 lines and 101
                                             branches
Floorplan check, placed slice (run 22j)      PASS, worst SRAM cut 52.7 %, the
                                             same on the 6 threads of CI, and
                                             the damaged slice of
                                             ``tests/cases/`` is rejected
                                             (run 23)
Floorplan check, placed top (run 23h)        PASS, bands 53.8, 52.6 and
                                             52.1 %
===========================================  ==================================

The accepted load counts the cells delivered inside the measuring window, so
cells offered just before it can raise it slightly above the offered load.

The mutants that survive the testbench are listed below, from the run of
``signoff`` lock, design, bench, mutants and coverage on the RTL of the
two-row floorplan. None of them has a better test. Those marked as
equivalent cannot be seen at the core's ports by the reasoning given. Only
the reasoning for ``sf_queue_ctrl.sv:570`` was proved, by a k-induction
run of ``sby`` on ``sf_queue_ctrl`` alone that is not part of the
repository; sign-off's own proof stopped at its time limit. The same
stuck operand in the pops of all four priorities fails every run of the
testbench.

======  ==========================================  ======================================
Level   Mutant                                      Reason it survives
======  ==========================================  ======================================
slice   ``sf_spread_se.sv:45``, ``in_valid[0]``     equivalent: every output of stage 2 SE
        inverted in the rotation of stage 2 SE 2    m feeds stage 3 SE m, which ranks by
                                                    source, so the rotation changes only
                                                    the port a cell arrives on
slice   ``sf_sram_128x64.sv:27``, SRAM enable       equivalent: a write slot with no word
        stuck at 1                                  pending writes the last word again to
                                                    its own address, and a read that no
                                                    dispatch asked for is not loaded
slice   ``sf_cell_store.sv:97``, ``write_pending``  equivalent, as the enable above
        cleared value stuck at 1
core    ``sf_slice.sv:209``, ``!reset_n`` inverted  equivalent: ``dsp_*`` changes only at
        in the capture enable                       ``slot_start``, so a load in every
                                                    cycle captures the same value
core    ``sf_ack_compare.sv:20``, reset of the      equivalent: the compare registers are
        compare stuck (two mutants)                 written in every cycle before they are
                                                    read
core    ``sf_route_se.sv:126``, one bit of the      equivalent: the request left by the
        stage 3 request reset value                 last reset cycle makes one grant that
                                                    no slot start loads into a select
core    ``sf_route_se.sv:280``, owner update on     equivalent: a one-cell grant leaves no
        ``~grant_last`` stuck at 1                  lock, so the owner is never read
core    ``sf_queue_ctrl.sv:570``, ``pop_discard``   equivalent: ``discard_prio`` is non-zero
        stuck at 1 in the discard pop of            only while ``pop_discard`` is 1, since
        priority 1                                  both reset together and load together
                                                    in cycle 13, so the term is unchanged
======  ==========================================  ======================================

15.5 Layout Results and Not Yet Run
-----------------------------------

The stacked floorplan was routed and judged up to run 19 and could not be
closed, so the RTL was changed for the two-row floorplan of mirrored slices
(review R17 to R24). The RTL freeze of commit 5c5c041 ended with that
change, and it stands again once the new slice routes globally without
overflow. The results of runs 01 to 19 are those of the stacked floorplan.

On the two-row floorplan the slice has been placed and routed. After its
tree it overflowed 1,365 in run 22j and 1,260 in run 24h with the
platform's reserves, and none from run 24j on, with no reserve on M6 and
0.15 on M4 and M5 (section 11.2). It routes in detail without violations,
its ECO stage repairs it on the routed database in two rounds, and its
swap stage closes the last picoseconds by cell flavors alone. ``signoff``
passed the slice in every class in runs 28 to 33b. With the wider SRAM
straps of run 35 its static drop is 2.8 mV (0.44 % of 0.63 V), and it
misses hold by 0.2 ps at one endpoint and the slew limit at 10 pins.
The top of run 35, from the RTL with the mended AHB slave and without an
ECO round, passes equivalence, lvs and its IR drop in ``signoff`` and
misses setup by 187.8 ps and hold by 121.5 ps (``runs/35_ahb_fix_ir_basis.rst``). The top routes globally without overflow after its
tree once M7 is counted at its full tracks over the slices (runs 27 and
28, section 11.4), and in detail to one short on M6 at a slice edge
(run 29). ``signoff`` passes the top's lvs and its IR drop (16.9 mV on VSS)
and fails its timing before any ECO (-174.3 ps setup, -153.8 ps hold),
clocks, slew, drc and two equivalence checks (run 29). The two levels'
drops of runs 28 and 29 add to 3.20 % of 0.63 V on VSS. The scan shift, four-state and loop
simulations on the final netlists of runs 28 and 29 pass (loop 14 cycles),
and so does the pin trace of the top; flat timing, the clock levels and
the bus plan check fail there (``runs/29_own_checks.rst``). Run 30 moved
the slices' scan gates into the RTL, synthesised the top without FSM
recoding, replaced the wide M9 straps, balanced the top's tree and routed
the top globally without overflow at -165.8 ps of setup and -81.9 ps of
hold, and in detail to three shorts on M6 at the slices' inner edges.
Sign-off has not judged run 30. The open items are listed in
``signoff/pending``.
