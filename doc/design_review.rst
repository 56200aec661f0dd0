.. ============================================================================
.. design_review.rst  Review findings of the switch core plan
.. ============================================================================

=============================
Bochum-SF Design Review Table
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more after that. Every finding below was
shown with a failing case and is fixed in the specification. Findings R1 to
R16 come from the first review and S1 to S5 from the second. The stacked
slices failed to route in runs 13 to 19, and the floorplan was changed to two
rows of two mirrored slices. That change was reviewed once more, with the
findings R17 to R24. A status of
"passes" means that the covering run, bench or check exists and passes on the
current RTL or the latest database of the level. A status of "fails" names
what misses, and "not run" means that the run it needs has not been made.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 26 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - One slice loses a first cell to output 7 that the other three grant and lock. The cell is retried and refused by turns, and output 7 is lost to every input.
     - serious
     - The top returns the compared acknowledge (``ack_ok``). Slices change locks and timers only for confirmed grants, and arbitration holds no state.
     - ``tests/sf_slice_r1_tb.sv``, which withholds ``ack_ok`` for a first cell to output 7 and then sends a first cell of another input there. ``sf_pipeline.m`` passes under ``make model``.
     - passes
   * - R2
     - Three slices send input 2 to output 9 and one sends input 7. All raise valid and the egress beat mixes two cells.
     - serious
     - The slice returns the source on ``out_src``. The merge needs equal valid, first beat and source, else flags EGR_MISMATCH.
     - ``tests/sf_egress_merge_tb.sv``, with this case and single-field faults in random cells
     - passes
   * - R3
     - With a rotating stage 2 table, a round robin over SE ports always lands on the port that the same input holds next slot. Input 4 never passes.
     - serious
     - Ties are broken by a rotating order of source inputs taken from the slot index.
     - ``test=starvation``, inputs 0 and 4 with 20-cell packets, and ties at every stage 4 output
     - passes
   * - R4
     - At rotation phase 2 or 3, word 3 of slot N is read after the dispatch register has moved to slot N+1. Beats 12 to 15 come from the wrong cell.
     - serious
     - The dispatch register loads at the slot boundary, and slices capture ``dsp_*`` with ``slot_start``.
     - ``test=sos_phase``, back-to-back slots at all four rotation phases, every egress beat compared with the model
     - passes
   * - R5
     - A 21.6 um SRAM in R0 leaves 1.4 um of rows in a 23 um band, and a cut through it carries about 350 nets on about 370 tracks.
     - serious
     - First fixed by turned macros, which S1 ruled out. Now fixed by the four SRAM groups of S1, at the slice ends up to run 16 and one in each quarter from run 19, and a slice of 26.2 um.
     - Floorplan check, runs 01, 03, 04, 06, 07 and 18. The fenced channels hold the cell stores, but the first route of run 13 still overflows by 61,012 over the inner SRAMs, where the end-column pins and the write data cross on M6 alone. A group in each quarter of the slice (run 18) cut the overflow of the placed slice from 55,762 to 39,732, but four SRAMs are still crossed by more nets than the about 430 tracks over them.
     - superseded by the two-row floorplan (R17, R18)
   * - R6
     - A partner holds 6 credits when the core alone is reset. The core returns 16 more and the partner overruns the buffers.
     - serious
     - ``ing_ready`` is low from reset until the initial credits are out, and the partner clears its count while it is low.
     - ``test=reset`` (reset in mid-traffic), ``test=credits``. The partner fails when it holds more than 16 credits.
     - passes
   * - R7
     - An AHB write in the first cycle after reset meets registers still in the reset pipeline and has no effect.
     - serious
     - The slave is reset from the first stage and holds the transfer with wait states until the pipeline has left reset.
     - ``test=reset``, a LOCK write with its address phase in the first cycle ``rst_n`` is high, read back
     - passes
   * - R8
     - With every AHB input registered first, ``ahb_hreadyout`` cannot depend on the transfer. A read completes early or an IDLE gets a wait state.
     - serious
     - Two or three levels of decode are allowed before the AHB registers.
     - ``test=ahb``, with the bus master failing a wait state outside a transfer. Timing of the ``ahb_`` inputs needs the routed top, which run 13 did not reach.
     - passes (bench), timing not run
   * - R9
     - The slot counter runs free from reset, every later ``sos`` is off its boundary and is ignored, and dispatch never starts.
     - serious
     - The first ``sos`` after enable aligns the counter. The boundary check applies only after that.
     - ``test=sos_phase``, alignment at four phases and a late ``sos`` five cycles off the boundary that must set SOS
     - passes
   * - R10
     - A lock times out while a continuation is received. The cell is refused at the unlocked output for good, or joins another input's packet.
     - serious
     - The lock checks its owner. The timeout closes the ingress packet and discards continuations at the head until a first cell.
     - ``test=timeout``, with continuations queued, in flight and late. ``sf_messages.m`` passes under ``make model``.
     - passes
   * - R11
     - The top mesh fed at a 50 um pitch drops 2.3 to 3.0 % against a 2.0 % share, while a slice drops about 0.2 %.
     - serious
     - 2.5 % to the top and 0.5 % to a slice, with feed points at most 45 um apart per rail.
     - ``signoff`` ir at both levels and ``make check-ir-sum``. The feed points stood 43.2 um apart on each M9 strap of the stacked floorplan (run 19) and stand 34.5 um apart on the two-row floorplan (``make power-sources``, run 23). The routed top of run 16 dropped 38 %, because the slice abstract gave each supply pin as one shape (run 17). On the stacked floorplan of run 19 the slice drops 0.83 % on VSS and 0.66 % on VDD, over its share, and the top 1.84 % and 1.66 %, within its share. Both levels add up to 2.97 % and 2.57 % of 0.63 V, within 3 %. No drop has been measured on the two-row floorplan.
     - fails (slice share, run 19), the sum passes. Not run on the two-row floorplan.
   * - R12
     - A continuation with a wrong destination joins another packet at its output.
     - minor
     - Continuations use the destination stored from their first cell, and a mismatching one is dropped (DEST).
     - ``test=packets`` (input 4), ``test=errors`` (input 10)
     - passes
   * - R13
     - One flipped acknowledge makes a delivered continuation appear twice at the egress.
     - minor
     - None beyond R1 and R2. It is a flagged hardware fault, and the specification states that a duplicate can follow.
     - Specification, section 9. No test injects the fault.
     - no test
   * - R14
     - The north band was 54 % full before taps and tree, and the south band nearly empty.
     - minor
     - Per-input logic is split between the bands, each at most about 50 % before taps, and sized again at depth 32.
     - Floorplan check of the top, run 05: north band 41.9 %, south band 29.8 % after global placement. ``make check-phys`` found the north band at 66.1 % after the tree and hold repair of run 12, at 49.9 % on the routed top of run 15 and at 53.4 % on that of run 19, whose hold is not repaired. On the two-row floorplan ``make check-floorplan-core`` finds 53.8, 52.6 and 52.1 % in the north band, the row channel and the south band after global placement, and repair takes them to 60.7, 58.4 and 54.5 % (run 23h).
     - passed on the stacked floorplan without hold repair; on the two-row floorplan passes at global placement and fails after repair (run 23h)
   * - R15
     - Top chains of at most 2,000 flops cannot hold the top's about 8,000 flops in the planned chain count.
     - minor
     - At most 2,500 flops per chain, and the chain count follows the flop count. The top has five chains of its own, after four chains of 2,936 for its 11,744 flops (run 02) failed the floorplan check in run 05.
     - ``make check-scan-shift`` on the final netlists of both levels of the stacked floorplan (runs 16 and 19): 21 chains of 45,041 flops, the longest 2,389, which leaves 11,945 flops on the top's five chains. ``make check-floorplan-core``, which passes on the placed two-row top (run 23h).
     - chain count passes (run 23h). Scan shift passed on the stacked floorplan (run 19) and has not run on the two-row floorplan.
   * - R16
     - The change of ``scan_en`` between shift and capture was never timed.
     - minor
     - In mode ``shift`` it is an ordinary input with a 4 ns budget. It is held at 0 only in ``func``.
     - ``signoff`` timing, mode ``shift``, in the whole runs of both levels, and flat timing in mode ``shift``. The flow buffers ``scan_en`` as an ordinary input (run 11). Setup in shift passes flat with 1,353.6 ps to spare; hold in shift fails flat by 333.7 ps, like hold in func, because the top's hold is not repaired (run 19, stacked floorplan).
     - fails on hold (run 19). Not run on the two-row floorplan.
   * - S1
     - Turned SRAMs cannot be built, because the fins of a finFET process run one way. The abstracts have no transistors, so placement, DRC and LVS would all pass.
     - serious
     - Only R0, R180, MX and MY. The SRAMs stand in pairs in four groups, one in each quarter of the slice from run 19 (at the slice ends before).
     - Floorplan check (macro orientation) at both levels, run 01 (a macro in MY routed without violations), runs 03 and 04
     - passes
   * - S2
     - Legal interleaved packets on one input fill the input's buffers, and the open packet is aborted.
     - serious
     - The cells of a packet follow one another on the link across all priorities. A first cell while a packet is open is dropped (FIRST_OPEN).
     - ``test=packets`` (input 5), ``test=errors`` (input 11). ``sf_messages.m`` passes under ``make model``.
     - passes
   * - S3
     - Initial credits arrive while the partner is still clearing its count, which then disagrees with the buffers.
     - serious
     - ``ing_ready`` rises first and the initial credits follow in later cycles. The partner clears while ready is low.
     - ``test=credits``, ``test=reset``. The model fails a credit in the cycle ``ing_ready`` rises or while it is low.
     - passes
   * - S4
     - Cells dropped at the ingress never return their credits, and the link stops after enough drops.
     - serious
     - Every dropped cell returns one credit, except one that found no free buffer.
     - ``test=errors``, ``test=credits`` (twenty continuations dropped after an abort). Every run ends with each partner holding 16 credits less its NOBUF drops.
     - passes
   * - S5
     - Lock timers run while dispatch is disabled, and a pause longer than ``lock_limit`` aborts every open packet.
     - serious
     - ``slot_start`` is withheld while dispatch is off, and the top's mirror timers advance on the same pulse.
     - ``test=sos_phase``, 14 slots off with a lock limit of 8 inside a packet. ``sf_messages.m`` passes under ``make model``.
     - passes

   * - R17
     - MY keeps a pin's height, so ``fwd_wr_data[0]`` of ``u_slice0`` faces ``fwd_wr_data[0]`` of ``u_slice1``. A straight connection joins two outputs and leaves the far input undriven.
     - serious
     - ``fwd_X[i]`` joins ``far_X[7-i]`` of the mirror, and the slice puts bit b of the two on neighbouring tracks, so each lane is a swap of two tracks in the middle channel.
     - The lane check on the top's floorplan (``make check-lanes`` and its bad input), and the top's global route with no overflow in the middle channel.
     - passes: the lane check on the placed top of run 26 (656 lane nets per row, the far egress pieces no longer among them), and no overflow in the global route after the top's tree (runs 27 and 28).
   * - R18
     - Near the inner end five SRAMs would share 79 um, two of them one above the other, and 644 to 926 nets would cross where about 600 tracks are 60 %.
     - serious
     - One SRAM per cut near the inner end. Far SRAMs 6 and 7 face a 24 um channel that holds quarter 3 clear of every SRAM cut, and near SRAM 3 stands innermost. The mirror's egress pieces leave at the middle channel (``fwd_out``) and run through the top (run 22).
     - The SRAM cut count of the floorplan check on the placed slice, with its bad input, and the slice's global route with no overflow.
     - cut count passes, worst 52.7 % at SRAM 7 (run 22j). The global route still overflows at the inner end, 934 after the tree in run 24a and 1,802 in run 24f.
   * - R19
     - Input 0 alone valid in stage 1 SE 0 with offset 1 and byte 0 the identity. The west slices send it to stage 2 SE 1, but a mirrored slice numbered by XOR 15 at its pins alone sends it to global SE 3, and the acknowledges disagree in most slots.
     - serious
     - Full relabeling inside the slice (specification, section 4.5): local numbers for the logic, schedule bytes and selects mapped, the spread output flipped after the rotation, global numbers for the source stamp and the arbitration order.
     - ``tests/sf_slice_mirror_tb.sv`` with random schedule words and offsets 1 and 3, and its ``+fault=pins_only`` run. ``test=workload`` with random permutation tables, in which the reference model predicts every egress beat.
     - passes
   * - R20
     - Credits pulsed while ``ing_ready`` is low are cleared by a partner that clears its count while ready is low, and every port stalls after reset.
     - serious
     - ``ing_ready`` rises first and the initial credits follow in later cycles (interface, section 3).
     - ``test=reset`` and ``test=credits`` with the link partner of ``tb/sf_link_partner.sv``.
     - passes
   * - R21
     - A 4-cell packet locked after cell 2, dispatch disabled for ``lock_limit`` + 2 slots, and the lock expires in the slices.
     - serious
     - ``slot_start`` is withheld while dispatch is off, and the mirror timers count the same pulse (as S5).
     - ``test=sos_phase``, 14 slots off with a lock limit of 8 inside a packet.
     - passes
   * - R22
     - "A blocked cell leaves the egress in slot N+1" fails on a correct design when the output is locked by another packet.
     - minor
     - The check is that the blocked cell is dispatched again in slot N+1.
     - ``test=contention``, which needs a cell blocked in slot N and delivered in N+1, with every egress beat checked against the reference model, which dispatches a blocked head again in N+1.
     - passes
   * - R23
     - Four top chains of 2,500 flops cannot hold the top's 11,744 flops.
     - minor
     - Five top chains, so ``scan_in`` and ``scan_out`` are 21 bits.
     - The scan shift simulation through every chain (``make check-scan-shift``).
     - passed on the stacked floorplan (run 19), not yet run on the two-row floorplan
   * - R24
     - About 115 control wires run from the west end to the middle channel, above a limit of 100 wires lengthwise.
     - minor
     - Narrow control may take up to about 150 wires at any cut of the bands and the row channel.
     - The top's global route with no overflow in the bands and the row channel.
     - passes: no overflow anywhere in the global route after the top's tree (runs 27 and 28), against 44 at the mouth of the row channel in run 23i

2 Covering Tests and Runs
=========================

Runs named ``test=<name>`` belong to the top-level testbench
``tb/sf_core_tb.sv`` and run under ``signoff run`` with the checks lock,
design and bench, which pass at both levels. The three benches under ``tests/``
run with ``make test`` and pass, and each fails as intended with its
``+fault`` option. The floorplan check of the slice runs in CI with ``make
check-floorplan`` and ``make check-floorplan-fails`` and passes on the placed
slice of run 22j. That of the top (``make check-floorplan-core``) passes on
the placed top of run 23h. The Murphi models pass under ``make model``.
Their four findings on the rules are fixed in the specification (section
3.3) and run as directed cases in ``test=timeout`` and ``test=sos_phase``.

The following layout results come from the stacked floorplan, which was
routed up to run 19. The scan shift simulation, the four-state simulation and the
loop ran on the final netlists of both levels and passed (runs 16 and 19).
The timing and IR-drop checks of ``signoff`` ran on both routed levels of
run 19 (the top without the decks in one run, drc in another) and fail as
listed in ``signoff/pending``. The two-row floorplan has been routed
globally only, so none of these checks has run on it.
