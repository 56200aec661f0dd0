.. ============================================================================
.. bus_plan.rst  Buses across and through the slices
.. ============================================================================

====================
Bochum-SF Bus Plan
====================

1 Layers
========

The slices route on M1 to M6 and the top on M1 to M7. M7 is the top's only
signal layer over a slice, and it runs north to south. M8 and M9 carry power
only. A slice's north and south pins stand on M5 in port columns, its inner
edge pins on M4 and M6. The inner edge is the east edge of the partition
master, which faces the middle channel in both orientations.

Every bus that crosses or passes a slice is listed below. No bus has a
pipeline station, so every crossing is one cycle from a register to a
register (specification, section 5.4). The only feedthroughs are the lanes
through the near slice of each row. The egress pieces of the far outputs
are the only wide buses that the top runs lengthwise, in the row channel
and the south band.

2 Lanes Between Mirrored Slices
===============================

Each row carries the buses below in each direction, 328 bits, and 656 bits
in all. The two rows together carry 1,312 bits lengthwise, all inside the
slices. A lane runs from a pin on the north or south edge of the near
slice along the slice to its inner edge, then across the middle channel to
the inner edge of the mirror. Lane i of one slice meets lane 7-i of the
mirror, and in the channel each connection is a swap of two neighbouring
tracks, a short M5 jog with a bridge on the other horizontal layer
(review R17).

=================  =====  =====  ====================  ======================  ===========  ========
Bus                Lanes  Bits   Enters near slice     Leaves near slice       Layers       Stations
                          each
=================  =====  =====  ====================  ======================  ===========  ========
Ingress beat       8      22     ``thru_wr_*``, north  ``fwd_wr_*``, inner     M4, M6       none
Dispatch           8      17     ``thru_dsp_*``,       ``fwd_dsp_*``, inner    M4, M6       none
                                 south
Confirmation       8      1      ``thru_ack_ok``,      ``fwd_ack_ok``, inner   M4, M6       none
                                 north
Acknowledge        8      1      ``far_ack``, inner    ``pass_ack``, north     M4, M6       none
=================  =====  =====  ====================  ======================  ===========  ========

The far end of each lane is a register of the mirror slice at its inner
edge: the input registers of local inputs 8 to 15 for the ingress beats, the
dispatch capture and ``ack_ok`` registers for the dispatch and the
confirmation, and the ``ack`` registers of local inputs 8 to 15 for the
acknowledges, which start there.

The egress pieces of local outputs 8 to 15 were lanes through the mirror
until run 22. They crossed the same inner end as every other lane and took
176 pins and 154 nets at the innermost SRAM cut, where the slice overflowed
at global route, so they now leave at the inner edge instead. The top takes
them across the middle channel and lengthwise to the egress merge of their
column, as listed below per row and direction.

=================  =======  =====  =====================  ====================================  ===========  ========
Bus                Outputs  Bits   Leaves the slice       Path in the top                       Layers       Stations
                            each
=================  =======  =====  =====================  ====================================  ===========  ========
Egress piece       8        22     ``fwd_out_*``, inner   row channel (north row) or south      M2 to M6,    none
                                                          band (south row) to the egress        then M7
                                                          merge of the column
=================  =======  =====  =====================  ====================================  ===========  ========

3 Column Buses
==============

A slice takes its near ports from the band on its own side and from the
other band over the other row. The top carries the second kind straight
north or south on M7 over the nearer slice, inside the column of the port.
Per column and row these are listed below.

=========================  ===========================  ======  ======  ========
Bus                        Path                         Nets    Layer   Stations
=========================  ===========================  ======  ======  ========
Ingress to the south row   north band, over the north   41      M7      none
                           row, to the north pins of
                           the south row
Dispatch and egress of     south band, over the south   61      M7      none
the north row              row, to and from the south
                           pins of the north row
=========================  ===========================  ======  ======  ========

The 41 ingress nets of a column are the two 16-bit pieces of the south row,
the shared ``wr_valid``, ``wr_first``, ``wr_buf`` and ``ack_ok`` nets, and
the ``ack`` and ``pass_ack`` of the south owner. The 61 nets toward the
north row are the shared 17 dispatch nets, the 22 ``out`` nets of the north
owner and the 22 nets of the mirror's egress piece, which reach the column
along the row channel. A column is about 40 um wide, so the
widest bus takes about a tenth of its M7 tracks. The buses of the near side,
north pins of the north row and south pins of the south row, land from the
band next to them.

4 Control
=========

The slot control, reset, mirror ties and scan wires run from the west end
to the middle channel, in the row channel and the bands, and from there to
the inner edge pins of all four slices. They are listed below.

=============================================  =====  =========================
Signals                                        Wires  Fan-out
=============================================  =====  =========================
``sched``                                      64     four slices
``slot_start``, ``slot_index``                 5      four slices
``lock_limit``, ``rst_n``, ``scan_en``         10     four slices
``lock_expired``                               4      one slice each
``scan_in``, ``scan_out``                      32     one slice each
=============================================  =====  =========================

That is 115 wires at any cut between the west end and the middle channel,
within the 150 that the plan allows lengthwise for narrow control (review
R24). ``mirror`` is driven by a tie cell of the top at each slice.
