.. ============================================================================
.. interface.rst  Ports, link rules and registers of the switch core
.. ============================================================================

===============================
Bochum-SF Switch Core Interface
===============================

1 Ports
=======

The core ``sf_core`` has one clock, ``clk``, and every port is synchronous to
it. The ingress and egress pins are registered at the edge with no logic
between pin and register, because their 400 ps budgets leave no room. The
AHB-Lite inputs may pass two or three levels of decode before their
registers, and every output comes from a register. A bus port p of width W
occupies bits [W*p+W-1:W*p].

The ports are listed below. The budget is the part of the 1.0 ns cycle taken
outside the core, counted from the mean clock arrival at the core's registers.
An input arrives that long after the clock edge at most, and an output must be
at the pin that long before the next edge. In mode ``shift`` every port has a
budget of 4 ns in the 10 ns cycle.

=================  ===  =====  =====  ======  =================================
Port               Dir  Width  Edge   Budget  Meaning
=================  ===  =====  =====  ======  =================================
``clk``            in   1      west           fabric clock, 1.0 GHz (``func``),
                                              100 MHz (``shift``)
``rst_n``          in   1      west   550 ps  synchronous reset, active low
``ing_valid``      in   16     north  400 ps  beat valid
``ing_soc``        in   16     north  400 ps  first beat of a cell
``ing_tag``        in   192    north  400 ps  tag, 12 bits per port, read with
                                              ``ing_soc``
``ing_data``       in   1024   north  400 ps  beat, 64 bits per port
``ing_credit``     out  16     north  400 ps  one pulse per freed buffer
``ing_ready``      out  16     north  400 ps  port takes cells
``egr_valid``      out  16     south  400 ps  beat valid
``egr_soc``        out  16     south  400 ps  first beat of a cell
``egr_data``       out  1024   south  400 ps  beat, 64 bits per port
``sos``            in   1      west   550 ps  plane start-of-slot pulse
``irq``            out  1      west   550 ps  interrupt, active high level
``ahb_hsel``       in   1      west   550 ps  slave select
``ahb_haddr``      in   12     west   550 ps  byte address
``ahb_htrans``     in   2      west   550 ps  transfer type
``ahb_hwrite``     in   1      west   550 ps  write
``ahb_hsize``      in   3      west   550 ps  transfer size
``ahb_hwdata``     in   32     west   550 ps  write data
``ahb_hready``     in   1      west   550 ps  bus ready, end of the previous
                                              data phase
``ahb_hreadyout``  out  1      west   550 ps  slave ready
``ahb_hrdata``     out  32     west   550 ps  read data
``ahb_hresp``      out  1      west   550 ps  0 OKAY, 1 ERROR
``scan_en``        in   1      west   550 ps  scan shift enable, held at 0 in
                                              ``func``
``scan_in``        in   21     west   550 ps  chain inputs, top chains on 0-4,
                                              slice k on 5+4k to 8+4k
``scan_out``       out  21     west   550 ps  chain outputs, low until the
                                              chains are stitched
=================  ===  =====  =====  ======  =================================

The ingress pins of port p lie in column p of the north edge and the egress
pins of output o in column o of the south edge. Both edges take their ports in
order with port 0 at the west. The clock, reset, ``sos``, ``irq``, AHB-Lite and
scan pins lie on the west edge.

2 Ingress Links
===============

2.1 Cell Framing
----------------

A cell is 16 beats in 16 consecutive cycles with ``ing_valid`` high. The first
beat has ``ing_soc`` high and carries the tag on ``ing_tag``, whose fields are
given in the specification, section 2.1. ``ing_tag`` is ignored on the other
beats. Beat b of a cell leaves the egress as beat b.

A beat at the pins in a cycle in which ``ing_ready[p]`` is low is ignored
without an error.

2.2 Checks and Drops
--------------------

A buffer is taken from the input's free list at the first beat. Every input
keeps at most one open packet across all priorities, so the cells of a
multi-cell packet must follow one another on the link. A cell is checked
against the packet state at its first beat, and the state changes when its
16th beat arrives, so a truncated cell leaves it unchanged. An accepted first
cell with last clear opens a packet with its priority and destination, and an
accepted continuation with last set closes it. One-cell packets do not change
the state.

A cell that breaks a rule is dropped, as listed below. The checks are made in
the order of the table, and only the first that fails counts. NOBUF comes
first because a cell without a buffer must not return a credit.

============  ==================================================  ==========
Error         Condition                                           Credit
============  ==================================================  ==========
NOBUF         no free buffer at the first beat                    none
FIRST_OPEN    first cell while a packet is open on the input      one
ORPHAN        continuation while no packet is open, or of a       one
              priority other than the open packet's
DEST          continuation whose destination differs from the     one
              open packet's
TRUNC         ``ing_valid`` low, or a new ``ing_soc``, before     one
              the 16th beat
============  ==================================================  ==========

A dropped cell is not queued, sets one ERR bit and counts once in DROPS. A
cell that was dropped at its first beat and is then truncated keeps its first
error, does not set TRUNC and counts once. A new ``ing_soc`` that truncates a
cell starts a new cell. The new cell cannot take the buffer of the cell it
truncates in that cycle, so it is dropped as NOBUF if no other buffer is
free. A dropped first cell does not open a packet, so its continuations are
dropped as ORPHAN.

A beat with ``ing_valid`` high and ``ing_soc`` low outside a cell is a stray
beat. It is ignored and sets STRAY, and it is not counted in DROPS.

2.3 Credits and Ready
---------------------

The partner may send a cell only while it holds a credit, and every cell uses
one. The core returns a credit as a one-cycle pulse on ``ing_credit[p]`` for
every buffer it frees. Pulses never exceed one per cycle per port, and
pending credits wait in a counter without loss. The pulse of each kind of
freed buffer is listed below. Cycles of a slot are counted from its cycle 0
(specification, section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Buffer freed by
     - Credit pulse at the pins
   * - delivered cell, freed at the end of cycle 16 of its slot
     - in cycle 18 of its slot, one cycle later for each credit of the port
       already waiting, and always within cycles 17 to 24
   * - cell dropped at its first beat (FIRST_OPEN, ORPHAN, DEST)
     - after its first beat, possibly before its last beat, and at most
       24 cycles after its last beat
   * - cell dropped at its last beat (ORPHAN) or truncated (TRUNC)
     - at most 24 cycles after its last beat, or after the cycle that
       truncates it
   * - continuation discarded after a lock timeout
     - at most 24 cycles after the decision that discards it
   * - cell dropped as NOBUF
     - none

After reset, port p raises ``ing_ready[p]`` in some cycle R, at most 32
cycles after the first cycle in which ``rst_n`` is high at the pin. It then
returns ``QUEUE_DEPTH`` initial credits in cycles R+1 to R+``QUEUE_DEPTH``.
No credit pulse is sent while ``ing_ready`` is low or in cycle R. The partner
clears its credit count while ``ing_ready`` is low and counts pulses only
while it is high. The credits held by the partner and the buffers in use then
never add up to more than ``QUEUE_DEPTH``. A credit that falls due while the
initial credits are still being returned follows them.

2.4 Eligibility and Latency
---------------------------

A cell whose 16th beat is at the pins in cycle t takes part in every dispatch
decision made in cycle t+10 or later, and in none before. Decisions are made
in cycle 13 of every slot (specification, section 3.2), and the cell then
leaves in the next slot if it wins. Beat 0 therefore reaches the egress at
least 27 cycles after the last ingress beat.

3 Egress Links
==============

Beat b of a cell dispatched in slot N is at the ``egr_`` pins in cycle 14+b,
counted from cycle 0 of slot N, with ``egr_soc`` high on beat 0. Cells of
consecutive slots at one output follow one another without a gap. There is no
backpressure, and the partner takes every beat. ``egr_data`` is undefined
while ``egr_valid`` is low.

Cells leave in order per input, output and priority. A beat whose four slice
pieces disagree in valid, first beat or source is not sent, ``egr_valid`` is
low for it and EGR_MISMATCH is set.

4 Start of Slot
===============

The slot counter, the enable bit and ``sos`` work as given in the
specification, sections 7.1 and 7.2. Seen at the ports, a ``sos`` in cycle t
that aligns the counter places the first ``slot_start`` in cycle t+20, so
egress cells start in cycles t+34+16k. Before alignment, a ``sos`` is ignored
without an error.

5 Reset
=======

``rst_n`` is sampled by a register at the west edge and must be held low for
at least 4 cycles. A reset of the core stops all traffic. Let cycle f be the
first with ``rst_n`` low at the pin. The ports then behave as listed below
until reset ends.

====================  =========================================================
Port                  State in reset
====================  =========================================================
``ing_ready``         low from cycle f+4 at the latest, every ingress beat
                      ignored
``ing_credit``        a pulse is still possible in cycle f+4, low from cycle
                      f+5, pending credits lost
``egr_valid``         low from cycle f+4 at the latest, an egress cell in
                      progress cut short
``irq``               low
``ahb_hreadyout``     high, except for the wait states of a transfer below
``ahb_hresp``         low, except for the ERROR response of a transfer below
====================  =========================================================

Cells being received, queued cells, cells in the network and pending credits
are lost. The link partners are not reset and learn of the reset through
``ing_ready``, which returns as section 2.3 gives.

Let cycle r be the first with ``rst_n`` high at the pin. The AHB slave is in
reset in cycles f+1 to r and the rest of the core in cycles f+4 to r+3. The
AHB-Lite port takes no transfer while the registers behind it are in reset,
with the outcomes listed below by the cycle of the address phase.

==========================  ===================================================
Address phase               Outcome
==========================  ===================================================
cycle f                     completes with OKAY, a write has no effect and a
                            read returns undefined data, except an invalid
                            access, which gets the whole two-cycle ERROR
                            response
cycles f+1 to r-1           completes with OKAY after one wait state, a write
                            has no effect and a read returns undefined data
cycles r to r+2             held with ``ahb_hreadyout`` low, then completes as
                            if its address phase had been in cycle r+3
cycle r+3 or later          normal
==========================  ===================================================

After reset all registers read their reset values, table 0 is live and the
table contents are undefined.

6 AHB-Lite Slave
================

6.1 Transfers
-------------

The slave has a 32-bit data bus and runs on ``clk``. A transfer is taken when
``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ.
Only 32-bit accesses are allowed. A transfer with ``ahb_hsize`` other than 2,
or to an address not listed in section 6.2, gets the two-cycle ERROR response
and sets the error AHB. Register writes take effect at the end of the data
phase. A register read returns the value that the register holds in the
cycle after its address phase. Writes to STATUS and LOOP are ignored with
OKAY. Bits not listed in section 6.3 read 0 and ignore writes.

The wait states of each kind of transfer are listed below.

========================================================================  ===========
Transfer                                                                  Wait states
========================================================================  ===========
IDLE or BUSY                                                              0
register or table write                                                   0
register read                                                             1
table read                                                                2
table read whose address phase is in the data phase of a high-word write  3
invalid access (ERROR response)                                           1
========================================================================  ===========

6.2 Register Map
----------------

The registers are listed below by byte address.

=============  ========  ======  ==============================================
Address        Name      Access  Function
=============  ========  ======  ==============================================
0x000          CTRL      RW      dispatch enable, table swap request
0x004          LOCK      RW      lock timeout in slots
0x008          STATUS    RO      alignment, swap state, live table, slot count
0x00C          ERR       W1C     sticky error bits
0x010          IRQ_EN    RW      interrupt mask of ERR
0x014          LOOP      RO      measured loop in cycles
0x018          DROPS     RO      dropped cells, any write clears it
0x800-0xFFF    TABLE     RW      shadow schedule table
=============  ========  ======  ==============================================

6.3 Fields
----------

The fields are listed below with their reset values.

========  =======  ===========  =====  ========================================
Register  Bits     Field        Reset  Meaning
========  =======  ===========  =====  ========================================
CTRL      [0]      enable       0      dispatch enable, read in cycle 13 of
                                       every slot
CTRL      [8]      swap         0      write 1 to request a swap of the live
                                       and shadow tables, reads 1 while
                                       pending, writing 0 has no effect
LOCK      [7:0]    lock_limit   32     slots without a confirmed continuation
                                       before a lock is released, values 0 and
                                       1 both release after one slot
STATUS    [0]      aligned      0      1 from cycle t+2 of an aligning ``sos``
                                       in cycle t through cycle 13 of the
                                       slot whose decision reads enable at 0
STATUS    [1]      swap         0      swap pending, as CTRL[8]
STATUS    [2]      live         0      number of the live table
STATUS    [15:8]   slots        0      slots started since reset, modulo 256,
                                       counting the running slot (its index
                                       plus 1)
ERR       [12:0]   errors       0      sticky error bits, listed below,
                                       write 1 to clear
IRQ_EN    [12:0]   mask         0      ``irq`` is the registered OR of
                                       ERR and IRQ_EN
LOOP      [4:0]    loop         0      cycles from cycle 0 of a slot through
                                       the cycle in which input 0 loads the
                                       next slot's decision, 14 with the
                                       specified cycle table, at most 16
DROPS     [15:0]   drops        0      cells dropped at the ingress of all
                                       inputs, saturating at 0xFFFF, not
                                       cleared by ERR
========  =======  ===========  =====  ========================================

``irq`` is high in the cycle after ERR and IRQ_EN first share a set bit, and
low in the cycle after they share none.

The ERR bits are listed below. Each bit is set by its event and cleared only
by writing 1 to it.

===  ============  ============================================================
Bit  Name          Set by
===  ============  ============================================================
0    NOBUF         ingress cell with no free buffer (section 2.2)
1    TRUNC         truncated ingress cell
2    STRAY         stray ingress beat
3    ORPHAN        continuation that matches no open packet
4    DEST          continuation with another destination
5    FIRST_OPEN    first cell while a packet is open
6    TIMEOUT       lock timeout that aborted a packet
7    ACK_MISMATCH  four slice acknowledges neither all 1 nor all 0
8    EGR_MISMATCH  four egress pieces that disagree
9    SOS           ``sos`` off the slot boundary while aligned
10   PERM          schedule byte that is not a permutation
11   SLICE         ``lock_expired`` of the slices disagree, or disagree with
                   the mirror
12   AHB           ERROR response to a transfer
===  ============  ============================================================

DROPS counts the cells dropped as NOBUF, TRUNC, ORPHAN, DEST and FIRST_OPEN.
It counts neither stray beats nor continuations discarded at a queue head
after a timeout. Drops of several inputs in one cycle all count.

The shadow table is reached through TABLE. Entry e occupies 0x800+8e for bits
[31:0] and 0x804+8e for bits [63:32]. A write of the low word is held in a
register, and the write of a high word then writes the entry of its own
address with the held low word. Reads return the SRAM contents and do not see
a held low word.

7 Concurrent Requests
=====================

The outcome wherever two requests meet on one resource or address is listed
below. Where the order is free, either outcome is correct and a testbench
must accept both. Cycle numbers refer to the slot in which the event falls.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two cells for one output, or for one stage 3 link, in one slot
     - The arbitration of the specification, section 4.3, picks one. The
       other is not acknowledged, stays at its head and is sent again in the
       next slot with a new rank.
   * - Locked output and a first cell
     - The first cell is refused at stage 4, also when it comes from the
       owner, and is sent again every slot until the lock ends with a
       confirmed last cell or a timeout.
   * - Lock timeout and a late continuation
     - A continuation confirmed within ``lock_limit`` started slots after the
       packet's previous confirmed cell keeps the lock. Once the timer
       expires in the decision of slot N, the slices release the lock and the
       mirror aborts the packet in the same slot, and no continuation of it is
       sent afterwards. A continuation whose last beat was at the pins by
       cycle 9 of slot N is discarded at its queue head. One whose last beat
       is at the pins in cycle 17 or later is dropped as ORPHAN. Each frees
       its buffer and returns one credit. The ORPHAN drop counts in DROPS and
       the discard does not. The next first cell of the input passes
       normally.
   * - Lock timeout and a cell boundary
     - For a cell whose first or last beat is at the pins within 3 cycles of
       the aborting decision (cycles 10 to 16 of slot N), the order is free
       between the abort and the check of that beat.
   * - Lock timeout while a later packet is open at the ingress
     - The abort closes only the packet that timed out. The later packet
       stays open at the ingress, and its continuations are accepted.
   * - Discard and a first cell reaching the head
     - A first cell that reaches the head of a marked priority in the
       decision that discards the continuation ahead of it ends the mark and is
       sent from the next decision on, one slot after the discard.
   * - CTRL write and a dispatch decision
     - A write whose data phase ends at least 4 cycles before a decision is
       seen by it, and one that ends at least 4 cycles after is seen by the
       next. Within 3 cycles of the decision the order is free. Dispatch
       stops at the slot boundary after the first decision that sees enable
       at 0.
   * - ``sos`` and enable
     - A ``sos`` at the pins more than 3 cycles after the data phase of the
       enabling write aligns the counter. A ``sos`` within 3 cycles of that
       data phase aligns it or is ignored without an error (order free).
   * - Swap request or table write and the wrap of the slot index
     - A swap request less than 24 cycles before cycle 0 of the slot with
       index 0 takes effect at this wrap or at the next (order free). A table
       write in that window while a swap is pending may reach either table
       (order free), so software waits until CTRL[8] reads 0 before it writes
       the table again.
   * - AHB table access and the live read of a slot
     - They never meet, because software reaches only the shadow table.
   * - Writes and reads of two inputs on one SRAM
     - They never meet. Each SRAM port serves them in the fixed rotation of
       the specification, section 6.1.
   * - Freed buffer and a new cell
     - A buffer is free only after the last read of its slot, and its credit
       follows the free. A first beat in a cycle in which the only free
       buffer is being freed takes it or is dropped as NOBUF (order free).
       Only a partner without a credit can send such a cell.
   * - LOCK write and running locks
     - A write while dispatch runs can make the mirror and the slices expire
       a lock in different slots. SLICE is then set and the state recovers
       within ``lock_limit`` slots. Software writes LOCK only while STATUS[0]
       is 0.
   * - Reset and traffic in flight
     - Everything in flight is lost as section 5 gives, and no port takes a
       transfer while the logic behind it is in reset.
   * - ``ing_ready`` and the first cell after reset
     - ``ing_ready`` rises first, in cycle R, and the initial credits follow
       in cycles R+1 to R+``QUEUE_DEPTH``. A cell whose first beat is at the
       pins in cycle R+1, on the credit pulse of that cycle, is taken.
   * - Credits of one port in one cycle
     - Each freed buffer earns a credit. The pulses are sent one per cycle
       and none is lost.
   * - ERR clear and a new event of the same bit
     - The bit stays set.
   * - DROPS write and a drop in one cycle
     - The count ends at 0 or 1 (order free).
   * - Repeated CTRL writes
     - Setting enable while it is 1 has no effect. A swap request while one
       is pending has no effect, except less than 24 cycles before the wrap
       of the slot index, where it may instead request another swap at the
       next wrap (order free).
