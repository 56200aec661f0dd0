// ============================================================================
// sf_queue_ctrl.sv  Per-input buffers, priority queues and dispatch
// ============================================================================

module sf_queue_ctrl
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ingress link
  input  logic                 ing_valid,
  input  logic                 ing_soc,
  input  logic [TAG_BITS-1:0]  ing_tag,
  input  logic [63:0]          ing_data,
  output logic                 ing_credit,
  output logic                 ing_ready,

  // Cell store writes
  output logic                 wr_valid,
  output logic                 wr_first,
  output logic [BUF_BITS-1:0]  wr_buf,
  output logic [63:0]          wr_data,

  // Dispatch and acknowledge
  output logic                 dsp_valid,
  output logic [BUF_BITS-1:0]  dsp_buf,
  output logic [TAG_BITS-1:0]  dsp_tag,
  input  logic                 ack_all,
  input  logic                 ack_any,

  // Slot timing
  input  logic                 slot_tick,
  input  logic                 slot_live,
  input  logic [7:0]           lock_limit,
  output logic                 decision_tick,

  // Events
  output logic [7:0]           errors,
  output logic [1:0]           drops,
  output logic                 lock_abort
);

  localparam int COUNT_BITS  = BUF_BITS + 1;
  localparam int CREDIT_BITS = BUF_BITS + 2;
  localparam int STORE_BITS  = TAG_BITS - 2;

  localparam logic [CREDIT_BITS-1:0] CREDIT_INITIAL = CREDIT_BITS'(QUEUE_DEPTH);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX     = '1;

  // Cycles from the enqueue request to the link write. A cell whose last beat
  // is at the pins in cycle t is linked at the end of t + 8, which the
  // snapshot in cycle 12 sees exactly when the decision in cycle 13 is at
  // least t + 10.
  localparam logic [2:0] LINK_DELAY = 3'd5;

  // Ingress error positions, followed by timeout and acknowledge mismatch
  localparam int ERROR_NOBUF      = 0;
  localparam int ERROR_TRUNC      = 1;
  localparam int ERROR_STRAY      = 2;
  localparam int ERROR_ORPHAN     = 3;
  localparam int ERROR_DEST       = 4;
  localparam int ERROR_FIRST_OPEN = 5;

  // Stored tag: the priority is implied by the queue
  localparam int STORE_FIRST = 9;
  localparam int STORE_LAST  = 4;

  logic                    reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ===========================================================================
  // North band: ingress, buffer allocation and credits
  // ===========================================================================

  logic                    pin_valid;
  logic                    pin_soc;
  logic [TAG_BITS-1:0]     pin_tag;
  logic [63:0]             pin_data;
  logic                    link_open;

  logic                    cell_clk;
  logic                    cell_active;
  logic [3:0]              cell_count;
  logic                    cell_keep;
  logic [BUF_BITS-1:0]     cell_buffer;
  logic [TAG_BITS-1:0]     cell_tag;

  logic                    packet_open;
  logic [1:0]              packet_prio;
  logic [3:0]              packet_dest;
  logic [BUF_BITS-1:0]     packet_buffer;
  logic                    packet_started;
  logic                    packet_close;
  logic                    start_confirm;

  logic [QUEUE_DEPTH-1:0]  free_map;
  logic [QUEUE_DEPTH-1:0]  free_set;
  logic [QUEUE_DEPTH-1:0]  free_clear;
  logic [BUF_BITS-1:0]     free_first;
  logic                    free_any;

  logic [CREDIT_BITS-1:0]  credit_count;
  logic [1:0]              credit_returns;
  logic [CREDIT_BITS:0]    credit_sum;
  logic                    credit_send;

  logic                    enq_valid;
  logic [BUF_BITS-1:0]     enq_buffer;
  logic [1:0]              enq_prio;
  logic                    enq_first;
  logic                    enq_last;

  logic                    beat;
  logic                    soc_beat;
  logic                    more_beat;
  logic                    open_now;
  logic                    stray;
  logic                    truncate;
  logic                    cell_end;
  logic                    soc_first_open;
  logic                    soc_orphan;
  logic                    soc_dest;
  logic                    soc_reject;
  logic                    soc_keep;
  logic                    end_orphan;
  logic                    cell_drop;
  logic                    commit;

  logic [5:0]              ingress_errors;
  logic                    release_valid [2];
  logic [BUF_BITS-1:0]     release_buffer [2];

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pin_valid <= ing_valid;
    pin_soc   <= ing_soc;
    pin_tag   <= ing_tag;
    pin_data  <= ing_data;
  end

  // The stage 3 copy of the reset drops ing_ready one cycle ahead of the local
  // stage, so that the partner sees it within four cycles of the pin. Each
  // port keeps its own copy, which synthesis would otherwise merge into one
  // register for all sixteen ports.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset | ~rst_n) begin
      ing_ready <= 1'b0;
      link_open <= 1'b0;
    end else begin
      ing_ready <= 1'b1;
      link_open <= ing_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------

  assign beat      = pin_valid & link_open;
  assign soc_beat  = beat & pin_soc;
  assign more_beat = beat & ~pin_soc;
  assign stray     = more_beat & ~cell_active;
  assign truncate  = cell_active & ~more_beat;
  assign cell_end  = more_beat & cell_active & (cell_count == 4'd15);

  // A timeout abort closes the open packet only if that packet is the one the
  // mirror aborted. A later packet that opened after the aborted one closed at
  // the ingress is left open.
  assign packet_close = lock_abort & packet_started;
  assign open_now     = packet_open & ~packet_close;

  // ---------------------------------------------------------------------------
  // Checks at the first beat
  // ---------------------------------------------------------------------------

  always_comb begin
    free_any   = 1'b0;
    free_first = '0;
    for (int b = QUEUE_DEPTH - 1; b >= 0; b--) begin
      if (free_map[b]) begin
        free_any   = 1'b1;
        free_first = BUF_BITS'(b);
      end
    end
  end

  assign soc_first_open = pin_tag[TAG_FIRST] & open_now;
  assign soc_orphan     = ~pin_tag[TAG_FIRST] &
                          (~open_now | (pin_tag[TAG_PRIO_LSB +: 2] != packet_prio));
  assign soc_dest       = ~pin_tag[TAG_FIRST] & open_now &
                          (pin_tag[TAG_PRIO_LSB +: 2] == packet_prio) &
                          (pin_tag[TAG_DEST_LSB +: 4] != packet_dest);
  assign soc_reject     = soc_first_open | soc_orphan | soc_dest;
  assign soc_keep       = soc_beat & free_any & ~soc_reject;

  // ---------------------------------------------------------------------------
  // Checks at the last beat
  // ---------------------------------------------------------------------------

  assign end_orphan = ~cell_tag[TAG_FIRST] & ~open_now;
  assign commit     = cell_end & cell_keep & ~end_orphan;
  assign cell_drop  = cell_keep & (truncate | (cell_end & end_orphan));

  // ---------------------------------------------------------------------------
  // Cell state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_active <= 1'b0;
      cell_count  <= 4'd0;
      cell_keep   <= 1'b0;
    end else if (soc_beat) begin
      cell_active <= 1'b1;
      cell_count  <= 4'd1;
      cell_keep   <= free_any & ~soc_reject;
    end else if (more_beat & cell_active) begin
      cell_active <= ~cell_end;
      cell_count  <= cell_count + 4'd1;
    end else begin
      cell_active <= 1'b0;
    end
  end

  sf_clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (soc_beat),
    .scan_en   (scan_en),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_buffer <= free_first;
    cell_tag    <= pin_tag;
  end

  // ---------------------------------------------------------------------------
  // Ingress packet state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_prio <= 2'd0;
      packet_dest <= 4'd0;
    end else begin
      if (packet_close) begin
        packet_open <= 1'b0;
      end
      if (commit & cell_tag[TAG_FIRST] & ~cell_tag[TAG_LAST]) begin
        packet_open <= 1'b1;
        packet_prio <= cell_tag[TAG_PRIO_LSB +: 2];
        packet_dest <= cell_tag[TAG_DEST_LSB +: 4];
      end
      if (commit & ~cell_tag[TAG_FIRST] & cell_tag[TAG_LAST]) begin
        packet_open <= 1'b0;
      end
    end
  end

  // The buffer of the opening cell stays allocated until that cell is
  // confirmed, so a match at the confirmation names this packet and no other.
  always_ff @(posedge clk) begin
    if (commit & cell_tag[TAG_FIRST] & ~cell_tag[TAG_LAST]) begin
      packet_buffer <= cell_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_started <= 1'b0;
    end else if (commit & cell_tag[TAG_FIRST] & ~cell_tag[TAG_LAST]) begin
      packet_started <= 1'b0;
    end else if (start_confirm & packet_open & (packet_buffer == dsp_buf)) begin
      packet_started <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell store writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= soc_keep | (more_beat & cell_active & cell_keep);
    end
  end

  always_ff @(posedge clk) begin
    wr_first <= soc_beat;
    wr_buf   <= soc_beat ? free_first : cell_buffer;
    wr_data  <= pin_data;
  end

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  always_comb begin
    free_set   = '0;
    free_clear = '0;
    if (cell_drop) begin
      free_set[cell_buffer] = 1'b1;
    end
    for (int r = 0; r < 2; r++) begin
      if (release_valid[r]) begin
        free_set[release_buffer[r]] = 1'b1;
      end
    end
    if (soc_keep) begin
      free_clear[free_first] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~free_clear) | free_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  assign credit_send = ing_ready & (credit_count != '0);
  assign credit_sum  = {1'b0, credit_count}
                     + {{(CREDIT_BITS-1){1'b0}}, credit_returns}
                     + {{CREDIT_BITS{1'b0}}, release_valid[0]}
                     + {{CREDIT_BITS{1'b0}}, release_valid[1]}
                     - {{CREDIT_BITS{1'b0}}, credit_send};

  // A partner that ignores its credits can make returns outrun the pulses,
  // so the count saturates instead of wrapping.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count   <= CREDIT_INITIAL;
      credit_returns <= 2'd0;
      ing_credit     <= 1'b0;
    end else begin
      credit_count   <= credit_sum[CREDIT_BITS] ? CREDIT_MAX : credit_sum[CREDIT_BITS-1:0];
      credit_returns <= {1'b0, soc_beat & free_any & soc_reject} + {1'b0, cell_drop};
      ing_credit     <= credit_send;
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue request toward the south band
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= commit;
    end
  end

  // Held for the link until the next commit, at least 16 cycles later
  always_ff @(posedge clk) begin
    if (commit) begin
      enq_buffer <= cell_buffer;
      enq_prio   <= cell_tag[TAG_PRIO_LSB +: 2];
      enq_first  <= cell_tag[TAG_FIRST];
      enq_last   <= cell_tag[TAG_LAST];
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_errors <= '0;
      drops          <= 2'd0;
    end else begin
      ingress_errors[ERROR_NOBUF]      <= soc_beat & ~free_any;
      ingress_errors[ERROR_TRUNC]      <= cell_keep & truncate;
      ingress_errors[ERROR_STRAY]      <= stray;
      ingress_errors[ERROR_ORPHAN]     <= (soc_beat & free_any & soc_orphan) |
                                          (cell_end & cell_keep & end_orphan);
      ingress_errors[ERROR_DEST]       <= soc_beat & free_any & soc_dest;
      ingress_errors[ERROR_FIRST_OPEN] <= soc_beat & free_any & soc_first_open;
      drops                            <= {1'b0, soc_beat & ~soc_keep} + {1'b0, cell_drop};
    end
  end

  // ===========================================================================
  // South band: tag store, priority queues and dispatch
  // ===========================================================================

  logic [STORE_BITS-1:0]   tag_store   [QUEUE_DEPTH];
  logic [BUF_BITS-1:0]     next_buffer [QUEUE_DEPTH];
  logic [BUF_BITS-1:0]     head [4];
  logic [BUF_BITS-1:0]     tail [4];
  logic [COUNT_BITS-1:0]   count [4];
  logic [3:0]              head_first;
  logic [3:0]              head_last;

  logic                    link_pending;
  logic [2:0]              link_wait;
  logic                    link_now;
  logic                    link_write;
  logic [STORE_BITS-1:0]   store_word;

  logic                    tick12;
  logic                    tick13;
  logic                    tick14;
  logic                    tick15;
  logic                    live;

  logic [BUF_BITS-1:0]     retire_next;
  logic [BUF_BITS-1:0]     discard_next;
  logic [3:0]              retire_pop;
  logic [3:0]              discard_pop;

  logic [3:0]              snap_has;
  logic                    snap_more;
  logic                    snap_second_first;
  logic                    snap_second_last;
  logic                    timer_expire;

  logic                    packet_active;
  logic [1:0]              active_prio;
  logic [7:0]              packet_timer;
  logic [3:0]              discard;

  logic                    retire;
  logic [1:0]              current_prio;
  logic                    confirmed_continuation;
  logic                    packet_start;
  logic                    packet_end;
  logic                    abort_now;
  logic                    active_after;
  logic [1:0]              prio_after;
  logic [3:0]              view_has;
  logic [3:0]              view_first;
  logic [3:0]              view_last;
  logic [3:0]              discard_now;
  logic                    discard_pick;
  logic [1:0]              discard_pick_prio;
  logic                    choice_valid;
  logic [1:0]              choice_prio;

  logic                    decision_valid;
  logic [1:0]              decision_prio;
  logic                    pop_retire;
  logic                    pop_discard;
  logic [1:0]              discard_prio;
  logic [BUF_BITS-1:0]     discard_buffer;
  logic [BUF_BITS-1:0]     dispatch_buffer;
  logic                    dispatch_clk;
  logic                    ack_mismatch;

  // ---------------------------------------------------------------------------
  // Slot strobes
  // ---------------------------------------------------------------------------

  // Each port keeps its own strobes. Synthesis would otherwise merge the
  // sixteen equal copies into one register that drives the whole strip.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      tick12 <= 1'b0;
      tick13 <= 1'b0;
      tick14 <= 1'b0;
      tick15 <= 1'b0;
      live   <= 1'b0;
    end else begin
      tick12 <= slot_tick;
      tick13 <= tick12;
      tick14 <= tick13;
      tick15 <= tick14;
      if (slot_tick) begin
        live <= slot_live;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag store
  // ---------------------------------------------------------------------------

  // The cell registers still hold the committed cell in the cycle after the
  // commit, because the next first beat loads them at the end of that cycle.
  assign store_word = {cell_tag[TAG_FIRST], cell_tag[TAG_OFF2_LSB +: 2],
                       cell_tag[TAG_OFF1_LSB +: 2], cell_tag[TAG_LAST],
                       cell_tag[TAG_DEST_LSB +: 4]};

  // An empty queue leaves its tail pointing at a buffer that may belong to
  // another queue by now, so its link is not written.
  assign link_write = link_now & (count[enq_prio] != '0);

  for (genvar b = 0; b < QUEUE_DEPTH; b++) begin : g_entry
    logic                  tag_clk;
    logic                  next_clk;
    logic [STORE_BITS-1:0] tag_entry;
    logic [BUF_BITS-1:0]   next_entry;

    sf_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (enq_valid & (enq_buffer == BUF_BITS'(b))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_entry <= store_word;
    end

    sf_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (link_write & (tail[enq_prio] == BUF_BITS'(b))),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_entry <= enq_buffer;
    end

    assign tag_store[b]   = tag_entry;
    assign next_buffer[b] = next_entry;
  end

  // ---------------------------------------------------------------------------
  // Link delay
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      link_pending <= 1'b0;
      link_wait    <= 3'd0;
    end else if (enq_valid) begin
      link_pending <= 1'b1;
      link_wait    <= LINK_DELAY;
    end else if (link_pending) begin
      link_pending <= (link_wait != 3'd0);
      link_wait    <= link_wait - 3'd1;
    end
  end

  assign link_now = link_pending & (link_wait == 3'd0);

  // ---------------------------------------------------------------------------
  // Linked lists
  // ---------------------------------------------------------------------------

  // Only the acknowledged cell and one discarded continuation ever leave a
  // queue, so the successors of those two buffers are all that is read.
  assign retire_next  = next_buffer[dsp_buf];
  assign discard_next = next_buffer[discard_buffer];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      retire_pop[q]  = tick14 & pop_retire & (current_prio == 2'(q));
      discard_pop[q] = tick14 & pop_discard & (discard_prio == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic do_link;
      logic do_pop;

      do_link = link_now & (enq_prio == 2'(q));
      do_pop  = retire_pop[q] | discard_pop[q];

      if (do_link & ((count[q] == '0) | (do_pop & (count[q] == COUNT_BITS'(1))))) begin
        head[q]       <= enq_buffer;
        head_first[q] <= enq_first;
        head_last[q]  <= enq_last;
      end else if (retire_pop[q]) begin
        head[q]       <= retire_next;
        head_first[q] <= tag_store[retire_next][STORE_FIRST];
        head_last[q]  <= tag_store[retire_next][STORE_LAST];
      end else if (discard_pop[q]) begin
        head[q]       <= discard_next;
        head_first[q] <= tag_store[discard_next][STORE_FIRST];
        head_last[q]  <= tag_store[discard_next][STORE_LAST];
      end

      if (do_link) begin
        tail[q] <= enq_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic do_link;
      logic do_pop;

      do_link = link_now & (enq_prio == 2'(q));
      do_pop  = retire_pop[q] | discard_pop[q];

      if (reset) begin
        count[q] <= '0;
      end else if (do_link & ~do_pop) begin
        count[q] <= count[q] + COUNT_BITS'(1);
      end else if (do_pop & ~do_link) begin
        count[q] <= count[q] - COUNT_BITS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot for the decision
  // ---------------------------------------------------------------------------

  // Taken in cycle 12, so that a link in cycle 12 or later waits for the next
  // decision. The head flags need no copy: a queue that was empty here is not
  // looked at, and heads move only in cycle 14.
  always_ff @(posedge clk) begin
    if (tick12) begin
      for (int q = 0; q < 4; q++) begin
        snap_has[q] <= (count[q] != '0);
      end
      snap_more         <= (count[current_prio][COUNT_BITS-1:1] != '0);
      snap_second_first <= tag_store[retire_next][STORE_FIRST];
      snap_second_last  <= tag_store[retire_next][STORE_LAST];
      timer_expire      <= ({1'b0, packet_timer} + 9'd1) >= {1'b0, lock_limit};
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  assign current_prio           = dsp_tag[TAG_PRIO_LSB +: 2];
  assign retire                 = live & dsp_valid & ack_all;
  assign confirmed_continuation = retire & ~dsp_tag[TAG_FIRST];
  assign packet_start           = retire & dsp_tag[TAG_FIRST] & ~dsp_tag[TAG_LAST];
  assign packet_end             = packet_active & confirmed_continuation & dsp_tag[TAG_LAST];
  assign abort_now              = packet_active & live & ~confirmed_continuation & timer_expire;
  assign active_after           = (packet_active & ~packet_end & ~abort_now) | packet_start;
  assign prio_after             = packet_start ? current_prio : active_prio;

  // Queue heads once the acknowledged cell has left
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (retire & (current_prio == 2'(q))) begin
        view_has[q]   = snap_more;
        view_first[q] = snap_second_first;
        view_last[q]  = snap_second_last;
      end else begin
        view_has[q]   = snap_has[q];
        view_first[q] = head_first[q];
        view_last[q]  = head_last[q];
      end
    end
  end

  // Continuations of an aborted packet leave one per decision
  always_comb begin
    discard_pick      = 1'b0;
    discard_pick_prio = 2'd0;
    for (int q = 0; q < 4; q++) begin
      discard_now[q] = discard[q] | (abort_now & (active_prio == 2'(q)));
      if (discard_now[q] & view_has[q] & ~view_first[q]) begin
        discard_pick      = 1'b1;
        discard_pick_prio = 2'(q);
      end
    end
  end

  // Continuation of the open packet, else the highest first cell allowed
  always_comb begin
    choice_valid = 1'b0;
    choice_prio  = 2'd0;
    if (active_after & view_has[prio_after] & ~view_first[prio_after]) begin
      choice_valid = 1'b1;
      choice_prio  = prio_after;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (view_has[q] & view_first[q] & (view_last[q] | ~active_after)) begin
          choice_valid = 1'b1;
          choice_prio  = 2'(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_prio  <= 2'd0;
      pop_retire     <= 1'b0;
      pop_discard    <= 1'b0;
      discard_prio   <= 2'd0;
      discard        <= 4'd0;
      packet_active  <= 1'b0;
      active_prio    <= 2'd0;
      packet_timer   <= 8'd0;
      lock_abort     <= 1'b0;
      ack_mismatch   <= 1'b0;
      start_confirm  <= 1'b0;
    end else begin
      lock_abort    <= tick13 & abort_now;
      ack_mismatch  <= tick13 & live & ack_any & ~ack_all;
      start_confirm <= tick13 & packet_start;

      if (tick13) begin
        decision_valid <= choice_valid;
        decision_prio  <= choice_prio;
        pop_retire     <= retire;
        pop_discard    <= discard_pick;
        discard_prio   <= discard_pick_prio;
        for (int q = 0; q < 4; q++) begin
          discard[q] <= discard_now[q] & ~(view_has[q] & view_first[q]);
        end

        packet_active <= active_after;
        active_prio   <= prio_after;
        if (packet_start | confirmed_continuation) begin
          packet_timer <= 8'd0;
        end else if (packet_active & live) begin
          packet_timer <= packet_timer + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick13) begin
      discard_buffer <= head[discard_pick_prio];
    end
  end

  assign errors        = {ack_mismatch, lock_abort, ingress_errors};
  assign decision_tick = tick13;

  // ---------------------------------------------------------------------------
  // Dispatch register and buffer release
  // ---------------------------------------------------------------------------

  assign dispatch_buffer = head[decision_prio];

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_valid <= 1'b0;
    end else if (tick15) begin
      dsp_valid <= decision_valid;
    end
  end

  sf_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (tick15),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dsp_buf <= dispatch_buffer;
    dsp_tag <= {tag_store[dispatch_buffer][STORE_FIRST],
                tag_store[dispatch_buffer][8:5],
                tag_store[dispatch_buffer][STORE_LAST],
                decision_prio,
                tag_store[dispatch_buffer][3:0]};
  end

  // Released buffers reach the free list at the end of cycle 16, after the
  // last SRAM read of the slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid[0] <= 1'b0;
      release_valid[1] <= 1'b0;
    end else begin
      release_valid[0] <= tick15 & pop_retire;
      release_valid[1] <= tick15 & pop_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (tick15) begin
      release_buffer[0] <= dsp_buf;
      release_buffer[1] <= discard_buffer;
    end
  end

endmodule
