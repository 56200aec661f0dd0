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
Estimated cells             20,500 per slice, 19,000 at the top, 101,000 in all
==========================  ====================================================

The names below are fixed, because the flow, the constraints and the sign-off
configuration find objects by them.

==========================  ====================================================
Kind                        Names
==========================  ====================================================
Levels                      ``sf_slice`` (partition), ``sf_core`` (top)
Slice instances             ``u_slice0`` (north) to ``u_slice3`` (south)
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

===================  =======  =================================================
Unit                 Level    Function
===================  =======  =================================================
``sf_route_se``      slice    stage 3 and 4 SE with a two-cycle decision and,
                              in stage 4, the output locks
``sf_spread_se``     slice    stage 1 and 2 SE with a one-cycle permutation
``sf_network``       slice    the 16 SEs, the stage links and the acknowledge
                              path
``sf_cell_store``    slice    beat gather, write and read slots and read
                              serializer of one SRAM pair of inputs
``sf_sram_128x64``   slice    wrapper of the cell buffer macro
``sf_queue_ctrl``    top x16  free list, priority queues, ingress checks,
                              dispatch, lock mirror, credits and ready
``sf_ack_compare``   top x16  compare of the four slice acknowledges
``sf_egress_merge``  top x16  join of the four 16-bit pieces of an output
``sf_schedule``      top      slot counter, ``sos`` alignment, schedule tables,
                              permutation check
``sf_sram_256x64``   top      wrapper of the schedule table macro
``sf_ahb_regs``      top      AHB-Lite slave and registers
``sf_reset_tree``    top      registered reset pipeline
``sf_clock_gate``    both     wrapper of ``ICGx1_ASAP7_75t_R``, test enable
                              on ``scan_en``
===================  =======  =================================================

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
priority. A cell is linked in only when it is eligible, that is when its last
word is safely in the SRAMs of all four slices. The link rules, the drops and
the credits are given in the interface, section 2.

Each input also keeps two packet states. The ingress state records the packet
that is open on the link and is checked as cells arrive. The dispatch state
records the packet in progress through the network, from the confirmation of
its first cell to the confirmation of its last cell.

3.2 Dispatch Decision
---------------------

In cycle 13 of slot N every input decides what it sends in slot N+1. The
decision takes these steps in order.

1. Retire. If ``ack_ok`` of slot N is 1, the cell is removed from its queue. Its
   buffer is freed after its last SRAM read in cycle 16, and a credit follows.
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
same decision. The open packet at the ingress of that input is closed,
including a continuation that is being received. The timeout is flagged
(TIMEOUT). The priority is marked for discard, and from that decision on every
decision removes the head of that priority while it is a continuation, one
cell per decision, frees its buffer and returns its credit. The mark clears
only when the head of that priority is a first cell. It must survive an empty
queue, because a continuation accepted just before the abort can still be on
its way to eligibility, and it would otherwise block the queue for good.

The slice releases the lock in the update of the same slot, because it counts
the same started slots against the same ``lock_limit`` (section 4.4). A
difference between the four slices' ``lock_expired`` pulses and the mirror is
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
``ack_ok`` pins are valid in cycle 14, and the update is complete by the end of
cycle 15, ahead of the first stage 4 decision of slot N+1 in cycle 23.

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

The update runs once per ``slot_start``. A grant that one slice gave and
another did not is never confirmed, so the four slices keep equal lock states
and a fault costs one retry.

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
                                  ``dsp_buf``, ``dsp_tag``, and the west end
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

The dispatch register is loaded only at the slot boundary, and the slices
capture ``dsp_*`` only with ``slot_start``. A decision made early therefore
never reaches an SRAM read of the running slot.

5.2 Data Timing
---------------

Data follows the header through the same SEs. Each SE loads the select
registers of its data path in the fixed cycle in which beat 0 passes, so the
decisions for slot N+1, which start in cycle 17, do not disturb the beats of
slot N, which run to cycle 27. Beat b of the cell granted at output o in slot
N is valid at the slice's ``out_*`` pins in cycle 12+b, with ``out_soc`` on
beat 0 and ``out_src`` on every beat. The merge register and the egress pin
register follow in the top.

5.3 Partition Pins
------------------

The pins of ``sf_slice`` are listed below. Per-port buses are packed, so port
p of a bus of width W is bits [W*p+W-1:W*p]. All four instances have the same
pin positions.

================  ===  ==========  =======  ==================================
Pin               Dir  Width/port  Edge     Timing and meaning
================  ===  ==========  =======  ==================================
``wr_valid``      in   1           north    beat valid toward the cell store
``wr_first``      in   1           north    first beat of a cell
``wr_buf``        in   4           north    buffer number, constant over the
                                            cell (``BUF_BITS`` at other depths)
``wr_data``       in   16          north    beat slice
``dsp_valid``     in   1           north    valid in cycle 0
``dsp_buf``       in   4           north    valid in cycle 0
``dsp_tag``       in   12          north    valid in cycle 0
``ack``           out  1           north    tentative acknowledge of slot N,
                                            valid in cycle 12
``ack_ok``        in   1           north    compared acknowledge of slot N,
                                            valid in cycle 14
``out_valid``     out  1           south    beat b valid in cycle 12+b
``out_soc``       out  1           south    high with beat 0
``out_src``       out  4           south    source input, with every beat
``out_data``      out  16          south    beat slice
``slot_start``    in   1           west     high in cycle 0 of every
                                            dispatched slot
``slot_index``    in   4           west     slot index bits [3:0], cycle 0
``sched``         in   64          west     checked schedule word, cycle 0
``lock_limit``    in   8           west     lock timeout in slots, static
``lock_expired``  out  1           west     pulse in cycle 16 when one or more
                                            locks expired in the slot's update
``rst_n``         in   1           west     reset from the top's third stage
``scan_en``       in   1           west     scan shift enable
``scan_in``       in   4           west     chain inputs
``scan_out``      out  4           west     chain outputs
``clk``           in   1           north    at the middle of the edge
================  ===  ==========  =======  ==================================

5.4 Partition Port Budgets
--------------------------

.. note::

   The budget figures of each pin group are derived from the top's paths and
   are entered here, with the slice constraints, once the top is placed.

Every slice pin is registered on both sides, so each crossing is one full
cycle split between the levels. At a slice input, the slice's share is the
period less the top's clock-to-output, the top's wire to the pin and the setup
uncertainty. At a slice output, the top's share is its wire from the pin to
its capture register plus setup. Both count from the mean clock arrival at the
registers, and both are read from the placed top at the slow corner with 5 %
derate. The table below gives the launch and capture of each group and the
cycle of the slot in which the value crosses.

======================  ======  ========================  ========================  ==========
Pins                    Dir     Launch                    Capture                   Cycle
======================  ======  ========================  ========================  ==========
``wr_*``                in      top forward register,     slice input register      every beat
                                north band
``dsp_*``               in      top dispatch register,    slice capture, enabled    0
                                south band                by ``slot_start``
``ack``                 out     slice ``ack`` register    top compare register,     12
                                                          north band
``ack_ok``              in      top ``ack_ok`` register   slice lock update         14
``out_*``               out     slice output register     top merge register,       12+b
                                                          south band
``slot_*``, ``sched``   in      top schedule registers,   slice registers           0
                                west end
``lock_limit``          in      LOCK register, west end   slice timers              static
``lock_expired``        out     slice register            top mirror compare        16
``rst_n``               in      top reset stage 3         slice reset stage 4       any
``scan_*``              in/out  scan chain flops          scan chain flops          mode
                                                                                    ``shift``
======================  ======  ========================  ========================  ==========

The ``dsp_*`` path is the longest, because it runs from the south band to the
north edge of every slice over M7. The ``lock_limit`` pins are timed as a
one-cycle path like the others, so that a write of LOCK reaches the four slices
in the same cycle.

6 Cell Buffer SRAMs
===================

6.1 Organization
----------------

Every slice has eight 128x64 SRAMs. SRAM j serves inputs 2j (A) and 2j+1 (B).
A 64-bit word holds four 16-bit beat slices. Beat b of a cell goes into word
b/4 at lane b mod 4, which is bits [16(b mod 4)+15:16(b mod 4)]. A cell takes
four words, and the address is {input B, buffer[3:0], word[1:0]}.

The single port of each SRAM serves its two inputs in a fixed 4-cycle
rotation, listed below. The rotation counter runs free from reset and is never realigned.

=====  ============================
Phase  Access
=====  ============================
0      write input A
1      write input B
2      read input A
3      read input B
=====  ============================

One write and one read per input every four cycles carry full rate, as derived
in section 10.3. The two inputs of an SRAM never meet on its port.

6.2 Write and Read
------------------

The slice registers ``wr_*`` at its pins, gathers four beats into a word and
writes the word at the input's write slot. The last word of a cell whose beat
15 is at the slice pins in cycle t is in the SRAM by the end of cycle t+6.

The slice captures ``dsp_*`` at the end of cycle 0 and holds them until the
next ``slot_start``. The four words of the dispatched buffer are read at the
input's read slots in cycles 1 to 16. Word 3 can be read in cycle 16, because
the capture register changes only at the end of that cycle. The slot counter
is aligned by ``sos`` while the rotation counter runs free, so the two can
stand at any of four phase offsets. A serializer delivers beat 0 of all 16
inputs to stage 1 in the same slot cycle for every offset.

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
s of the live table, and the slices receive s[3:0] on ``slot_index``.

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
passed through a pipeline of four stages in all to every block, so all four
slices and the top leave reset in the same cycle. The slice registers its own
copy as the fourth stage. The AHB slave is reset from the first stage, so that
it can take a transfer while the rest is still in reset and hold it with wait
states. Every register has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. Registers without reset hold data only, and
the SRAM contents are not reset.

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

10.2 Cell Buffer
----------------

A slice holds 16 bits of each of the 16 beats of a cell, 256 bits or four
64-bit words. With ``QUEUE_DEPTH`` 16, an input needs 16 x 4 = 64 words and an
SRAM that serves two inputs needs 128 words, which is the 128x64 macro. Sixteen
inputs need eight SRAMs per slice and 32 in all, and with the two schedule
tables the core has 34 macros.

The depth changes the macro, not the throughput. At depth 8 the same macro is
half used. At depth 32 an SRAM needs 256 words and the 256x64 macro, which is
42 um tall instead of 21.6 um, so the slice band, and with it the strip, grows
by about 20 um per slice.

10.3 SRAM Bandwidth
-------------------

An input delivers 16 bits per cycle to a slice, one 64-bit word every four
cycles, and the network reads a cell at the same rate. Two inputs on one SRAM
need two writes and two reads every four cycles, which uses the single port in
every cycle. There is no spare access, which is why the rotation is fixed and
the SRAM serves no other client.

10.4 Credit Loop and Queue Depth
--------------------------------

A buffer is held from the first beat of its cell until its credit is at the
pins. With no blocking this takes 15 cycles for the rest of the cell, 10
cycles to eligibility, up to 15 cycles until the next decision, 3 cycles to
the next slot, 16 cycles to the last read and at most 8 cycles to the credit
pin, 67 cycles or about 4.2 slots in all. At full rate an input therefore
needs about 5 buffers plus the partner's own turnaround, and the 16 buffers
leave about 11 slots for blocked cells and retries before the partner must
wait.

10.5 Cells and Area
-------------------

The cell counts are estimates until the first synthesis. The area below
assumes about 6,000 flops per slice at 0.36 um2 (``SDFHx1``) and about 14,500
other cells at 0.07 um2 on average.

=============================  ==============  ===========================
Item                           Slice           Note
=============================  ==============  ===========================
Standard cells                 20,500          estimate
Standard cell area             3,200 um2       estimate
SRAM area                      2,890 um2       8 x 16.72 x 21.6 um
Utilization                    48 %            starting value
Partition area                 12,700 um2      (3,200 + 2,890) / 0.48
Band height                    23 um           21.6 um macro + 1.4 um
Band length                    550 um          12,700 / 23
=============================  ==============  ===========================

The top holds about 19,000 cells, most of them per-input logic in the two
bands, and four instances of 20,500 give 101,000 placed cells in all. The
bands must stay at or below about 50 % before taps, the clock tree and hold
repair, which add 7 to 10 points. At depth 32 the bands are sized again.

10.6 Strip
----------

The strip is the slice length plus a west end of about 40 um, about 590 um.
Four slice bands of 23 um, three channels of about 3 um and two top bands make
up the height. A 5:1 outline gives about 118 um, which leaves about 8.5 um for
each band within the 10 um limit. The outline is set again from the first
synthesis.

10.7 Loop Budget
----------------

A slot is 16 cycles. The loop of section 5.1 uses 14 of them, two for each
route stage, one for each spread stage and link hop, three for the acknowledge
path, one each for the crossings to and from the top, and one for the
decision. The two spare cycles absorb pipeline stations on the longest hops,
the stage 1 to stage 2 link from the SRAM groups at the slice ends and the
crossing of the strip from the south band to the slice north pins.

11 Floorplan
============

11.1 Strip
----------

The core is a strip five times as long as it is tall, about 590 x 118 um. The
ingress SerDes bank lies along the north edge and the egress bank along the
south edge. Each edge takes its pins in its bank's port order, with port 0 at
the west. AHB-Lite, ``sos`` and the other control pins enter at the west end.
The regions are listed below from north to south.

==========================  ==============  ===================================
Region                      Height          Contents
==========================  ==============  ===================================
North band (top)            at most 10 um   ingress pin registers, buffer
                                            allocation, credits and acknowledge
                                            compare of port p in column p
``u_slice0``                23 um           slice, orientation R0
Channel (top)               about 3 um      repeaters, M7 landing on slice pins
``u_slice1``                23 um           slice, R0
Channel (top)               about 3 um      as above, clock trunk
``u_slice2``                23 um           slice, R0
Channel (top)               about 3 um      as above
``u_slice3``                23 um           slice, R0
South band (top)            at most 10 um   egress merge of output o, tag
                                            store, priority queues and dispatch
                                            register of input p, in column p
West end (top)              full height     schedule tables (16.72 x 42 um, R0
                            about 40 um     or MY), AHB slave, slot counter,
                            wide            reset root, clock and control pins
==========================  ==============  ===================================

Column p is 1/16 of the slice length, about 35 um, counted from the slice's
west edge. The ingress pins of port p, the slice north pins of input p and the
queue control of input p lie in column p. The egress pins of output o and the
slice south pins of output o lie in column o.

The slices are stacked across the strip rather than placed along it. Every
port's beat fans out to the four slices north to south on M7, which the top
owns over the partitions, and every output's four pieces merge the same way.
No lengthwise bus crosses a partition and no slice has a feedthrough. The
bisection of the crossbar lies inside each slice.

11.2 Slice
----------

A finFET process has its fins in one direction, so a macro can be placed only
in R0, R180, MX or MY. The 128x64 macro is 16.72 x 21.6 um with its pins on
the west edge on M4. Its obstructions cover M1 to M4, so only M5 and M6 pass
over it, and M6 alone carries horizontal wires across it, about 330 tracks in
23 um less the straps.

The eight SRAMs therefore stand in four groups of two, two groups at each end
of the slice. From west to east these are group 0 (inputs 0 to 3), group 1
(inputs 4 to 7), the logic region, group 2 (inputs 8 to 11) and group 3
(inputs 12 to 15). In a group the two macros face each other across a channel,
the west one in MY with its pins on its east edge and the east one in R0. The
channel contains the cell stores of the group's four inputs and stage 1 SE g,
which serves inputs 4g to 4g+3. The logic region contains stages 2, 3 and 4
and the output registers. The macros are flush with the north edge. The
1.4 um below them is too narrow for taps, so it is blocked for placement and
left for routing.

The stage links that cross the middle of the slice, about 500 wires, cross no
SRAM. The cut through an inner group carries only the outer group's traffic,
the write data of four inputs and their stage 1 links, about 150 wires.

11.3 Layers and Bus Plan
------------------------

The partitions route on M1 to M6 and the top on M1 to M7, where M7 is the only
top signal layer over a partition. M8 and M9 carry power only. The bus plan
lists every bus that crosses or passes a partition with its width, layers,
pipeline stations and feedthrough. In this floorplan the ingress, dispatch,
acknowledge and egress buses of each column run on M7 over the slices with no
pipeline station and no feedthrough, and the routed database is checked
against that plan.

12 Clocking
===========

``clk`` enters at the west edge. The top builds a trunk along the middle
channel to the middle of the die, with branches to the four slice clock pins
at the middle of each slice's north edge and to its own registers in the bands
and the west end. The SRAM clock pins hang on the register tree, not on a
separate macro tree. Every path between the levels starts or ends at a slice
pin register, so the top balances its registers to the slices' insertion
delay.

The budgets below hold at the slow corner. They are budgets for the first
clock tree run and are replaced by measured values once that run is recorded.

=============================================  ===============================
Item                                           Budget
=============================================  ===============================
Slice insertion, clock pin to registers        at most 150 ps
and SRAM clock pins
Skew inside a slice                            at most 30 ps
Core clock pin to the four slice clock pins    equal within 10 ps
Top insertion, core clock pin to top           at most 320 ps, and within
registers                                      20 ps of the mean arrival at
                                               the slice registers
Skew between communicating registers of        at most 40 ps
the two levels
Registers on port paths (``ing_``, ``egr_``,   within 30 ps of the mean
``ahb_``)                                      arrival
=============================================  ===============================

13 Power Grid
=============

The slices use M1/M2 followpins and M5 and M6 straps, with their supply pins
on M6. The SRAMs' M4 rails run east to west across each macro, and the
vertical M5 straps cross them and join them by vias. The top has an M8/M9
mesh over the whole die, dropped through M7 onto the slices' M6 straps and
onto its own M5/M6 grid in the bands and the west end. Feed points sit on M9
at most 45 um apart on each rail.

The 3 % static IR-drop limit per rail is split between the levels, because
their drops add. Nearly all current crosses the top's M8/M9 mesh from the
feed points, while a slice is fed over M6 pins spread along its whole length,
so the top takes 2.5 % and a slice 0.5 %.

The power figures are estimates. The macros draw 4 mW per 128x64 and 5 mW per
256x64, 32 x 4 + 2 x 5 = 138 mW. With at least 60 mW of logic, the core draws
about 200 mW on 0.07 mm2, about 2.8 W/mm2. A top mesh fed at a 50 um pitch was
estimated at 2.3 to 3.0 % for this density. The drop of a mesh grows with the
square of the feed pitch at a given current density, so at 45 um it falls to
(45/50)^2 = 0.81 of that, 1.9 to 2.4 %, within the 2.5 % share. A slice fed
over its M6 pins drops about 0.2 %.

14 Scan
=======

Every flop is a scan flop. ASAP7 ``SDFH`` has only a QN output, so every
chain inverts at each flop and a shifted pattern arrives inverted when the
chain length is odd. A slice has four chains. The top has as many chains of
its own as keep each at or below 2,500 flops, four at depth 16 for its about
8,000 flops. The core's ``scan_in[19:0]`` and ``scan_out[19:0]`` carry the
top's chains on bits 0 to 3 and the chains of slice k on bits 4+4k to 7+4k.
The chains are stitched by placement, and ``scan_out`` is tied low until then.

Shift runs at 100 MHz in mode ``shift``. There ``scan_en`` is an ordinary
input with its 4 ns budget, so its change at every scan mux and clock-gate
test pin is timed. In mode ``func`` it is held at 0. Clock gates take
``scan_en`` as their test enable.

15 Verification
===============

A slot-level reference model in SystemVerilog (``model/sf_ref_model.sv``)
predicts every egress beat and every credit from the ingress stimulus, with
the same schedule, spread rotation, arbitration order, locks and aborts. The
self-checking testbench of ``sf_core`` (``tb/sf_core_tb.sv``) uses it as its
scoreboard and also checks order per input, output and priority, loss and
duplicates. It is written from this specification independently of the RTL.
Its runs are listed below.

=======================  ======================================================
Run                      Checks
=======================  ======================================================
``test=workload``        40 % uniform random load with one-cell and multi-cell
                         packets, prints ``offered_load_pct``,
                         ``accepted_load_pct`` and ``loop_cycles``
``test=contention``      arbitration and priorities, a cell blocked in slot N
                         leaves in slot N+1
``test=packets``         locks, continuations, wrong destination, first cell
                         while a packet is open
``test=errors``          every link error, its ERR bit, DROPS, credits, ``irq``
``test=credits``         ``ing_ready`` order, credit count, a long aborted
                         packet
``test=ahb``             registers, ERROR responses, table window, swap, PERM
``test=reset``           reset in mid-traffic with partners not reset, AHB and
                         cell access in the first cycle after reset
``test=sos_phase``       enable and ``sos`` over the four rotation offsets,
                         late ``sos``, disable longer than ``lock_limit``
``test=starvation``      two long packets meeting in stage 3 under a rotating
                         stage 2 table
``test=timeout``         lock timeout against a late continuation
=======================  ======================================================

Two small benches, run by ``make test``, cover what the core's ports cannot
reach. ``tests/sf_slice_r1_tb.sv`` withholds ``ack_ok`` from a slice for a
granted first cell and checks that no lock is taken. ``tests/sf_egress_merge_tb.sv``
drives the merge with mismatching pieces and checks that ``egr_valid`` stays
low and the error is flagged.

Two Murphi models, run by ``make model`` outside CI, check the protocol at the
smallest size at which requests collide. ``model/murphi/sf_messages.m`` models
the link packets, queue control, locks, acknowledges, credits and the lock
timeout with two inputs, two outputs, two priorities, two buffers per input
and packets of one and two cells. It checks output ownership, order, loss and
duplicates outside the stated aborts, the credit bound and deadlock, and it
treats a message that a state does not expect as an error.
``model/murphi/sf_pipeline.m`` follows the queue control and two slices cycle
by cycle while acknowledges are in flight. It checks that the slices' lock
states never diverge when one grant is flipped, that no read uses the next
slot's buffer, that no buffer is freed before its last read and that the
decision of slot N+1 sees the acknowledge of slot N.

A scan shift simulation passes a pattern through every chain, and a short
four-state simulation checks that no control output is unknown after reset.
The loop is also measured by the testbench on the final netlist.

Results are recorded in ``runs/``. None of the runs, models or simulations
above has a recorded result yet.
