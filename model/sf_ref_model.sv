// ============================================================================
// sf_ref_model.sv  Slot-level reference model and scoreboard
// ============================================================================

module sf_ref_model
  import sf_pkg::*;
(
  input logic                      clk,
  input longint                    cycle,
  input logic                      rst_n,
  input logic                      sos,
  input logic [PORTS-1:0]          ing_valid,
  input logic [PORTS-1:0]          ing_soc,
  input logic [PORTS*TAG_BITS-1:0] ing_tag,
  input logic [PORTS*64-1:0]       ing_data,
  input logic [PORTS-1:0]          ing_credit,
  input logic [PORTS-1:0]          ing_ready,
  input logic [PORTS-1:0]          egr_valid,
  input logic [PORTS-1:0]          egr_soc,
  input logic [PORTS*64-1:0]       egr_data,
  input logic                      ahb_hsel,
  input logic [11:0]               ahb_haddr,
  input logic [1:0]                ahb_htrans,
  input logic                      ahb_hwrite,
  input logic [2:0]                ahb_hsize,
  input logic [31:0]               ahb_hwdata,
  input logic                      ahb_hready,
  input logic                      ahb_hreadyout,
  input logic                      ahb_hresp,
  input logic [31:0]               ahb_hrdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int     CELLS       = 8192;
  localparam longint NEVER       = 64'sd1 <<< 60;
  localparam int     PRINT_MAX   = 40;
  localparam int     RESET_DEPTH = 4;
  localparam int     MARGIN      = 3;

  // Error bits
  localparam int E_NOBUF      = 0;
  localparam int E_TRUNC      = 1;
  localparam int E_STRAY      = 2;
  localparam int E_ORPHAN     = 3;
  localparam int E_DEST       = 4;
  localparam int E_FIRST_OPEN = 5;
  localparam int E_TIMEOUT    = 6;
  localparam int E_SOS        = 9;
  localparam int E_PERM       = 10;
  localparam int E_AHB        = 12;

  // Register map
  localparam logic [11:0] A_CTRL   = 12'h000;
  localparam logic [11:0] A_LOCK   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERR    = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_LOOP   = 12'h014;
  localparam logic [11:0] A_DROPS  = 12'h018;

  // Drop reasons
  localparam int R_NONE       = 0;
  localparam int R_NOBUF      = 1;
  localparam int R_ORPHAN     = 2;
  localparam int R_DEST       = 3;
  localparam int R_FIRST_OPEN = 4;

  // Cell fate by payload identifier
  localparam byte F_QUEUED    = "A";
  localparam byte F_DROPPED   = "D";
  localparam byte F_LOST      = "L";
  localparam byte F_DELIVERED = "X";

  // ==========================================================================
  // State
  // ==========================================================================

  int errors;
  int prints;

  // Registers as software sees them
  logic        enable;
  logic        swap_pending;
  logic        live_table;
  logic [7:0]  lock_limit;
  logic [12:0] err;
  logic [12:0] irq_en;
  int          drops;
  logic [63:0] table_word  [2][256];
  logic        table_valid [2][256];
  logic [31:0] low_hold;
  longint      last_ctrl_write;
  longint      last_table_write;
  longint      last_swap;

  // Reset
  logic   in_reset;
  longint reset_fall;
  longint reset_rise;

  // Ingress links
  logic       port_up     [PORTS];
  longint     ready_rise  [PORTS];
  logic       in_cell     [PORTS];
  int         cur_cell    [PORTS];
  int         cur_beat    [PORTS];
  int         cur_reason  [PORTS];
  logic       cur_hit     [PORTS];
  logic       open_pkt    [PORTS];
  logic [1:0] open_prio   [PORTS];
  logic [3:0] open_dest   [PORTS];
  int         open_serial [PORTS];
  longint     last_abort  [PORTS];
  longint     last_end    [PORTS];
  int         held        [PORTS];
  int         nobuf_count [PORTS];

  // Credit windows (earliest and latest cycle of the pulse)
  longint credit_lo   [PORTS][$];
  longint credit_hi   [PORTS][$];
  logic   credit_init [PORTS][$];

  // Cell store
  logic [63:0] cell_beat   [CELLS][BEATS];
  logic [11:0] cell_tag    [CELLS];
  int          cell_port   [CELLS];
  int          cell_id     [CELLS];
  int          cell_serial [CELLS];
  longint      cell_soc    [CELLS];
  longint      cell_end    [CELLS];
  logic        cell_live   [CELLS];
  longint      cell_failed [CELLS];
  int          next_cell;
  byte         fate [int];

  // Queues
  int   wait_q  [PORTS][$];
  int   prio_q  [PORTS][4][$];
  logic discard [PORTS][4];

  // Dispatch and lock mirror per input
  int         dsp          [PORTS];
  int         dsp_next     [PORTS];
  logic       ack          [PORTS];
  logic       prog         [PORTS];
  logic [1:0] prog_prio    [PORTS];
  logic [3:0] prog_dest    [PORTS];
  int         prog_timer   [PORTS];
  int         prog_serial  [PORTS];
  longint     prog_confirm [PORTS];

  // Slice locks per output
  logic       lock_on      [PORTS];
  logic [3:0] lock_owner   [PORTS];
  int         lock_timer   [PORTS];
  logic       lock_expired [PORTS];

  // Slot control
  logic       aligned;
  longint     align_cycle;
  longint     next_boundary;
  logic       next_started;
  longint     cur_c0;
  logic       cur_started;
  longint     slots_started;
  longint     slot_number;
  logic [7:0] cur_index;

  // Egress schedule per output
  longint egr_start [PORTS][$];
  int     egr_cell  [PORTS][$];

  // AHB transfer in its data phase
  logic        ahb_busy;
  logic [11:0] ahb_addr;
  logic        ahb_write;
  logic        ahb_bad;
  logic        ahb_err_first;

  // Statistics used by the runs to prove that a case was reached
  int stat_dispatched;
  int stat_delivered;
  int stat_blocked;
  int stat_retry_next;
  int stat_prio_loss;
  int stat_lock_refused;
  int stat_aborts;
  int stat_discards;
  int stat_perm;
  int stat_swaps;
  int stat_first_in_packet;

  // Ties at a stage 4 output between two of its inputs whose sources lie on
  // both sides of the rotating base (o, lower input, higher input)
  logic wrap_tie [PORTS][4][4];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string msg);
    errors++;
    if (prints < PRINT_MAX) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
      prints++;
    end
  endfunction

  // Stimulus this close to an event has no single outcome, so the bench
  // must keep clear of it.
  function automatic void unclear(string msg);
    fail({"stimulus in an undefined window: ", msg});
  endfunction

  // ==========================================================================
  // Tag fields
  // ==========================================================================

  function automatic logic [3:0] t_dest(logic [11:0] tag);
    return tag[TAG_DEST_LSB +: 4];
  endfunction

  function automatic logic [1:0] t_prio(logic [11:0] tag);
    return tag[TAG_PRIO_LSB +: 2];
  endfunction

  function automatic logic t_first(logic [11:0] tag);
    return tag[TAG_FIRST];
  endfunction

  function automatic logic t_last(logic [11:0] tag);
    return tag[TAG_LAST];
  endfunction

  // ==========================================================================
  // Reset of every state
  // ==========================================================================

  function automatic void clear_all();
    enable        = 1'b0;
    swap_pending  = 1'b0;
    live_table    = 1'b0;
    lock_limit    = 8'd32;
    err           = '0;
    irq_en        = '0;
    drops         = 0;
    low_hold      = '0;
    aligned       = 1'b0;
    next_started  = 1'b0;
    cur_started   = 1'b0;
    cur_c0        = -NEVER;
    next_boundary = NEVER;
    slots_started = 0;
    ahb_busy      = 1'b0;
    ahb_err_first = 1'b0;
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 256; e++) begin
        table_valid[t][e] = 1'b0;
      end
    end
    for (int h = 0; h < CELLS; h++) begin
      if (cell_live[h]) begin
        fate[cell_id[h]] = F_LOST;
      end
      cell_live[h] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_up[p]     = 1'b0;
      in_cell[p]     = 1'b0;
      open_pkt[p]    = 1'b0;
      held[p]        = 0;
      nobuf_count[p] = 0;
      dsp[p]         = -1;
      dsp_next[p]    = -1;
      ack[p]         = 1'b0;
      prog[p]        = 1'b0;
      prog_timer[p]  = 0;
      lock_on[p]     = 1'b0;
      lock_timer[p]  = 0;
      last_abort[p]  = -NEVER;
      last_end[p]    = -NEVER;
      credit_lo[p].delete();
      credit_hi[p].delete();
      credit_init[p].delete();
      wait_q[p].delete();
      egr_start[p].delete();
      egr_cell[p].delete();
      for (int q = 0; q < 4; q++) begin
        prio_q[p][q].delete();
        discard[p][q] = 1'b0;
      end
    end
  endfunction

  initial begin
    errors               = 0;
    prints               = 0;
    next_cell            = 0;
    in_reset             = 1'b1;
    reset_fall           = 0;
    reset_rise           = NEVER;
    last_ctrl_write      = -NEVER;
    last_table_write     = -NEVER;
    last_swap            = -NEVER;
    slot_number          = 0;
    stat_dispatched      = 0;
    stat_delivered       = 0;
    stat_blocked         = 0;
    stat_retry_next      = 0;
    stat_prio_loss       = 0;
    stat_lock_refused    = 0;
    stat_aborts          = 0;
    stat_discards        = 0;
    stat_perm            = 0;
    stat_swaps           = 0;
    stat_first_in_packet = 0;
    for (int o = 0; o < PORTS; o++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          wrap_tie[o][a][b] = 1'b0;
        end
      end
    end
    for (int h = 0; h < CELLS; h++) begin
      cell_live[h] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      open_serial[p] = 0;
    end
    clear_all();
  end

  // ==========================================================================
  // Cells, buffers and credits
  // ==========================================================================

  function automatic int new_cell();
    int h;
    h = next_cell;
    next_cell = (next_cell + 1) % CELLS;
    if (cell_live[h]) begin
      $display("ERROR cycle %0d: model cell store overflow", cycle);
      $finish;
    end
    cell_live[h] = 1'b1;
    cell_failed[h] = -NEVER;
    return h;
  endfunction

  function automatic void add_credit(int p, longint lo, longint hi, logic initial_credit);
    credit_lo[p].push_back(lo);
    credit_hi[p].push_back(hi);
    credit_init[p].push_back(initial_credit);
  endfunction

  // A buffer is certainly free once its credit has been seen, and may be free
  // from the start of its credit window.
  function automatic logic buffer_free(int p);
    int waiting;
    int maybe;
    waiting = 0;
    maybe = 0;
    for (int i = 0; i < credit_lo[p].size(); i++) begin
      if (!credit_init[p][i]) begin
        waiting++;
        if (credit_lo[p][i] <= cycle) begin
          maybe++;
        end
      end
    end
    if (QUEUE_DEPTH - held[p] - waiting > 0) begin
      return 1'b1;
    end
    if (maybe > 0) begin
      unclear($sformatf("port %0d: cell starts while a buffer is being freed", p));
    end
    return 1'b0;
  endfunction

  function automatic void drop_cell(int h, int reason_bit);
    err[reason_bit] = 1'b1;
    if (drops < 65535) begin
      drops++;
    end
    fate[cell_id[h]] = F_DROPPED;
  endfunction

  function automatic void release_buffer(int p, longint lo, longint hi);
    held[p]--;
    add_credit(p, lo, hi, 1'b0);
  endfunction

  // ==========================================================================
  // Ingress link rules
  // ==========================================================================

  function automatic int packet_check(int p, logic [11:0] tag);
    if (t_first(tag)) begin
      return open_pkt[p] ? R_FIRST_OPEN : R_NONE;
    end
    if (!open_pkt[p] || open_prio[p] != t_prio(tag)) begin
      return R_ORPHAN;
    end
    if (open_dest[p] != t_dest(tag)) begin
      return R_DEST;
    end
    return R_NONE;
  endfunction

  function automatic int reason_bit(int reason);
    case (reason)
      R_NOBUF:  return E_NOBUF;
      R_ORPHAN: return E_ORPHAN;
      R_DEST:   return E_DEST;
      default:  return E_FIRST_OPEN;
    endcase
  endfunction

  function automatic void start_cell(int p, logic [11:0] tag, logic [63:0] data);
    int h;
    h = new_cell();
    cell_tag[h]     = tag;
    cell_port[h]    = p;
    cell_id[h]      = int'(data[63:40]);
    cell_soc[h]     = cycle;
    cell_beat[h][0] = data;
    in_cell[p]      = 1'b1;
    cur_cell[p]     = h;
    cur_beat[p]     = 0;
    cur_hit[p]      = 1'b0;
    fate[cell_id[h]] = F_QUEUED;
    if (cycle >= last_abort[p] && cycle - last_abort[p] <= MARGIN) begin
      unclear($sformatf("port %0d: cell starts next to a lock timeout abort", p));
    end
    if (!buffer_free(p)) begin
      cur_reason[p] = R_NOBUF;
      nobuf_count[p]++;
      drop_cell(h, E_NOBUF);
    end else begin
      held[p]++;
      cur_reason[p] = packet_check(p, tag);
      if (cur_reason[p] != R_NONE) begin
        drop_cell(h, reason_bit(cur_reason[p]));
        release_buffer(p, cycle + 1, cycle + BEATS - 1 + 24);
      end
    end
  endfunction

  function automatic void end_cell(int p);
    int h;
    logic [11:0] tag;
    h = cur_cell[p];
    tag = cell_tag[h];
    in_cell[p] = 1'b0;
    cell_end[h] = cycle;
    last_end[p] = cycle;
    if (cycle >= last_abort[p] && cycle - last_abort[p] <= MARGIN) begin
      unclear($sformatf("port %0d: cell ends next to a lock timeout abort", p));
    end
    if (cur_reason[p] == R_NONE && cur_hit[p]) begin
      cur_reason[p] = R_ORPHAN;
      drop_cell(h, E_ORPHAN);
    end
    case (cur_reason[p])
      R_NONE: begin
        if (t_first(tag) && !t_last(tag)) begin
          open_pkt[p]  = 1'b1;
          open_prio[p] = t_prio(tag);
          open_dest[p] = t_dest(tag);
          open_serial[p]++;
        end else if (!t_first(tag) && t_last(tag)) begin
          open_pkt[p] = 1'b0;
        end
        cell_serial[h] = open_serial[p];
        wait_q[p].push_back(h);
      end
      R_ORPHAN: begin
        if (cur_hit[p]) begin
          release_buffer(p, cell_soc[h] + 1, cycle + 24);
        end
        cell_live[h] = 1'b0;
      end
      default: begin
        cell_live[h] = 1'b0;
      end
    endcase
  endfunction

  function automatic void cut_cell(int p);
    int h;
    h = cur_cell[p];
    in_cell[p] = 1'b0;
    err[E_TRUNC] = 1'b1;
    if (cur_reason[p] == R_NONE) begin
      drop_cell(h, E_TRUNC);
      release_buffer(p, cell_soc[h] + 1, cycle + 24);
    end else begin
      unclear($sformatf("port %0d: a dropped cell is also truncated", p));
    end
    cell_live[h] = 1'b0;
  endfunction

  function automatic void ingress_beat(int p);
    logic        valid;
    logic        first_beat;
    logic [11:0] tag;
    logic [63:0] data;
    valid      = ing_valid[p];
    first_beat = ing_soc[p];
    tag        = ing_tag[p*TAG_BITS +: TAG_BITS];
    data       = ing_data[p*64 +: 64];
    if (!ing_ready[p]) begin
      return;
    end
    if (in_cell[p]) begin
      if (valid && !first_beat) begin
        cur_beat[p]++;
        cell_beat[cur_cell[p]][cur_beat[p]] = data;
        if (cur_beat[p] == BEATS - 1) begin
          end_cell(p);
        end
      end else begin
        cut_cell(p);
        if (valid) begin
          start_cell(p, tag, data);
        end
      end
    end else if (valid && first_beat) begin
      start_cell(p, tag, data);
    end else if (valid) begin
      err[E_STRAY] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Schedule word
  // ==========================================================================

  function automatic logic [1:0] select_of(logic [7:0] byte_value, int i);
    return byte_value[2*i +: 2];
  endfunction

  function automatic logic [63:0] checked_word(logic [63:0] word);
    logic [63:0] result;
    logic [3:0]  seen;
    result = word;
    for (int b = 0; b < 8; b++) begin
      seen = '0;
      for (int i = 0; i < 4; i++) begin
        seen[select_of(word[8*b +: 8], i)] = 1'b1;
      end
      if (seen != 4'hF) begin
        result[8*b +: 8] = 8'hE4;
        err[E_PERM] = 1'b1;
        stat_perm++;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Network of one slot
  // ==========================================================================

  // Arbitration order: continuation, then priority, then rotating rank.
  function automatic logic wins_over(int a, int b, int s, int o);
    logic [11:0] ta;
    logic [11:0] tb;
    int rank_a;
    int rank_b;
    if (b < 0) begin
      return 1'b1;
    end
    ta = cell_tag[dsp[a]];
    tb = cell_tag[dsp[b]];
    if (t_first(ta) != t_first(tb)) begin
      return !t_first(ta);
    end
    if (t_prio(ta) != t_prio(tb)) begin
      return t_prio(ta) > t_prio(tb);
    end
    rank_a = (a - s - o) & 15;
    rank_b = (b - s - o) & 15;
    return rank_a < rank_b;
  endfunction

  function automatic logic wraps(int a, int b, int s, int o);
    int base;
    if (a < 0 || b < 0 || !lock_accepts(o, a) || !lock_accepts(o, b)) begin
      return 1'b0;
    end
    if (t_first(cell_tag[dsp[a]]) != t_first(cell_tag[dsp[b]])
        || t_prio(cell_tag[dsp[a]]) != t_prio(cell_tag[dsp[b]])) begin
      return 1'b0;
    end
    base = (s + o) & 15;
    return (a >= base) != (b >= base);
  endfunction

  function automatic logic lock_accepts(int o, int p);
    logic [11:0] tag;
    tag = cell_tag[dsp[p]];
    if (lock_on[o]) begin
      return !t_first(tag) && lock_owner[o] == 4'(p);
    end
    return t_first(tag);
  endfunction

  function automatic void run_slot();
    logic [7:0]  s;
    logic [63:0] word;
    int          stage2_in [4][4];
    int          stage3_in [4][4];
    int          stage4_in [4][4];
    int          grant     [PORTS];
    int          rotation;
    int          out_port;
    int          best;
    int          p;
    int          o;
    logic [11:0] tag;

    s = slots_started[7:0];
    cur_index = s;
    slot_number++;

    // Table swap at the wrap
    if (s == 0 && swap_pending) begin
      if (cycle - last_ctrl_write < 24 || cycle - last_table_write < 24) begin
        unclear("swap request or table write just before the wrap");
      end
      live_table   = ~live_table;
      swap_pending = 1'b0;
      last_swap    = cycle;
      stat_swaps++;
    end
    if (!table_valid[live_table][s]) begin
      fail($sformatf("bench: schedule entry %0d of table %0d was never written", s, live_table));
    end
    word = checked_word(table_word[live_table][s]);

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        stage2_in[a][b] = -1;
        stage3_in[a][b] = -1;
        stage4_in[a][b] = -1;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      grant[i] = -1;
      ack[i]   = 1'b0;
      lock_expired[i] = 1'b0;
    end

    // Stage 1
    for (int k = 0; k < 4; k++) begin
      rotation = 0;
      for (int i = 0; i < 4; i++) begin
        if (dsp[4*k+i] >= 0) begin
          rotation = rotation ^ int'(cell_tag[dsp[4*k+i]][TAG_OFF1_LSB +: 2]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dsp[4*k+i] >= 0) begin
          out_port = (int'(select_of(word[8*k +: 8], i)) + rotation) & 3;
          stage2_in[out_port][k] = 4*k + i;
        end
      end
    end

    // Stage 2
    for (int m = 0; m < 4; m++) begin
      rotation = 0;
      for (int k = 0; k < 4; k++) begin
        if (stage2_in[m][k] >= 0) begin
          rotation = rotation ^ int'(cell_tag[dsp[stage2_in[m][k]]][TAG_OFF2_LSB +: 2]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (stage2_in[m][k] >= 0) begin
          out_port = (int'(select_of(word[8*(4+m) +: 8], k)) + rotation) & 3;
          stage3_in[m][out_port] = stage2_in[m][k];
        end
      end
    end

    // Stage 3
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < 4; j++) begin
        best = -1;
        for (int x = 0; x < 4; x++) begin
          p = stage3_in[m][x];
          if (p >= 0 && cell_tag[dsp[p]][TAG_DEST_LSB+2 +: 2] == 2'(j)) begin
            if (wins_over(p, best, int'(s), 4*m + j)) begin
              best = p;
            end
          end
        end
        stage4_in[j][m] = best;
      end
    end

    // Stage 4 with the lock filter
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 4; d++) begin
        o = 4*j + d;
        best = -1;
        for (int m = 0; m < 4; m++) begin
          p = stage4_in[j][m];
          if (p >= 0 && cell_tag[dsp[p]][TAG_DEST_LSB +: 2] == 2'(d)) begin
            if (!lock_accepts(o, p)) begin
              stat_lock_refused++;
            end else if (wins_over(p, best, int'(s), o)) begin
              best = p;
            end
          end
        end
        grant[o] = best;
        if (best >= 0) begin
          ack[best] = 1'b1;
        end
        for (int a = 0; a < 4; a++) begin
          for (int b = a + 1; b < 4; b++) begin
            p = stage4_in[j][a];
            if (p >= 0 && stage4_in[j][b] >= 0
                && cell_tag[dsp[p]][TAG_DEST_LSB +: 2] == 2'(d)
                && cell_tag[dsp[stage4_in[j][b]]][TAG_DEST_LSB +: 2] == 2'(d)
                && wraps(p, stage4_in[j][b], int'(s), o)) begin
              wrap_tie[o][a][b] = 1'b1;
            end
          end
        end
      end
    end

    // Blocked cells, priority losses and retries
    for (int i = 0; i < PORTS; i++) begin
      if (dsp[i] >= 0) begin
        stat_dispatched++;
        if (ack[i]) begin
          if (cell_failed[dsp[i]] == slot_number - 1) begin
            stat_retry_next++;
          end
        end else begin
          stat_blocked++;
          cell_failed[dsp[i]] = slot_number;
          o = int'(t_dest(cell_tag[dsp[i]]));
          if (grant[o] >= 0 && t_prio(cell_tag[dsp[grant[o]]]) > t_prio(cell_tag[dsp[i]])) begin
            stat_prio_loss++;
          end
        end
      end
    end

    // Egress and confirmed lock updates
    for (o = 0; o < PORTS; o++) begin
      if (grant[o] >= 0) begin
        p   = grant[o];
        tag = cell_tag[dsp[p]];
        egr_start[o].push_back(cur_c0 + 14);
        egr_cell[o].push_back(dsp[p]);
        fate[cell_id[dsp[p]]] = F_DELIVERED;
        stat_delivered++;
        if (t_first(tag) && !t_last(tag)) begin
          lock_on[o]    = 1'b1;
          lock_owner[o] = 4'(p);
          lock_timer[o] = 0;
        end else if (!t_first(tag) && !t_last(tag)) begin
          lock_timer[o] = 0;
        end else if (!t_first(tag) && t_last(tag)) begin
          lock_on[o] = 1'b0;
        end
      end else if (lock_on[o]) begin
        lock_timer[o]++;
        if (lock_timer[o] >= int'(lock_limit)) begin
          lock_on[o] = 1'b0;
          lock_expired[o] = 1'b1;
        end
      end
    end

    slots_started++;
  endfunction

  // ==========================================================================
  // Dispatch decision (cycle 13)
  // ==========================================================================

  // A packet whose last cell has already arrived is closed at the ingress,
  // and a later packet may be open there. The abort leaves that one alone.
  function automatic void abort_packet(int p, longint d);
    logic closes;
    prog[p] = 1'b0;
    err[E_TIMEOUT] = 1'b1;
    discard[p][prog_prio[p]] = 1'b1;
    last_abort[p] = d;
    stat_aborts++;
    if (!lock_expired[prog_dest[p]] || lock_owner[prog_dest[p]] != 4'(p)) begin
      fail($sformatf("model: mirror of input %0d and lock of output %0d disagree", p, prog_dest[p]));
    end
    closes = open_pkt[p] && open_serial[p] == prog_serial[p];
    if (closes) begin
      open_pkt[p] = 1'b0;
    end
    if (in_cell[p]) begin
      if (d - cell_soc[cur_cell[p]] <= MARGIN || BEATS - 1 - cur_beat[p] <= MARGIN) begin
        unclear($sformatf("port %0d: lock timeout next to a cell boundary", p));
      end
      if (closes && cur_reason[p] == R_NONE && !t_first(cell_tag[cur_cell[p]])) begin
        cur_hit[p] = 1'b1;
      end
    end else if (d - last_end[p] <= MARGIN) begin
      unclear($sformatf("port %0d: lock timeout next to a cell end", p));
    end
  endfunction

  function automatic void retire(int p, longint d);
    int         h;
    logic [11:0] tag;
    logic       confirmed;
    h = dsp[p];
    confirmed = 1'b0;
    if (h >= 0 && ack[p]) begin
      tag = cell_tag[h];
      if (prio_q[p][t_prio(tag)].size() == 0 || prio_q[p][t_prio(tag)][0] != h) begin
        fail($sformatf("model: retired cell of input %0d is not at its queue head", p));
      end else begin
        void'(prio_q[p][t_prio(tag)].pop_front());
      end
      release_buffer(p, cur_c0 + 17, cur_c0 + 24);
      if (t_first(tag) && !t_last(tag)) begin
        prog[p]         = 1'b1;
        prog_prio[p]    = t_prio(tag);
        prog_dest[p]    = t_dest(tag);
        prog_timer[p]   = 0;
        prog_serial[p]  = cell_serial[h];
        prog_confirm[p] = d;
        confirmed       = 1'b1;
      end else if (!t_first(tag)) begin
        if (!prog[p]) begin
          fail($sformatf("model: continuation of input %0d with no packet in progress", p));
        end
        prog_timer[p]   = 0;
        prog_confirm[p] = d;
        confirmed       = 1'b1;
        if (t_last(tag)) begin
          prog[p] = 1'b0;
        end
      end
    end
    if (prog[p] && !confirmed) begin
      prog_timer[p]++;
      if (prog_timer[p] >= int'(lock_limit)) begin
        abort_packet(p, d);
      end
    end
  endfunction

  function automatic void promote(int p, longint d);
    int h;
    while (wait_q[p].size() > 0 && cell_end[wait_q[p][0]] + 10 <= d) begin
      h = wait_q[p].pop_front();
      prio_q[p][t_prio(cell_tag[h])].push_back(h);
    end
  endfunction

  // A first cell at the head ends the discard, also when it comes up behind
  // the cell just discarded. That priority takes part in the choice only from
  // the next decision. A continuation dispatched in this slot is read until
  // cycle 16, so its buffer is freed no earlier than that.
  logic [3:0] just_discarded [PORTS];

  function automatic void discard_heads(int p, longint d);
    int     h;
    longint earliest;
    for (int q = 0; q < 4; q++) begin
      if (discard[p][q] && prio_q[p][q].size() > 0) begin
        h = prio_q[p][q][0];
        if (t_first(cell_tag[h])) begin
          discard[p][q] = 1'b0;
        end else begin
          void'(prio_q[p][q].pop_front());
          just_discarded[p][q] = 1'b1;
          fate[cell_id[h]] = F_DROPPED;
          earliest = (cur_started && dsp[p] == h) ? cur_c0 + 17 : d + 1;
          release_buffer(p, earliest, d + 24);
          cell_live[h] = 1'b0;
          stat_discards++;
          if (prio_q[p][q].size() > 0 && t_first(cell_tag[prio_q[p][q][0]])) begin
            discard[p][q] = 1'b0;
          end
        end
      end
    end
  endfunction

  function automatic int choose(int p);
    int h;
    if (prog[p] && prio_q[p][prog_prio[p]].size() > 0 && !just_discarded[p][prog_prio[p]]) begin
      h = prio_q[p][prog_prio[p]][0];
      if (!t_first(cell_tag[h])) begin
        return h;
      end
    end
    for (int q = 3; q >= 0; q--) begin
      if (prio_q[p][q].size() > 0 && !just_discarded[p][q]) begin
        h = prio_q[p][q][0];
        if (t_first(cell_tag[h]) && (t_last(cell_tag[h]) || !prog[p])) begin
          return h;
        end
      end
    end
    return -1;
  endfunction

  function automatic void decide(longint d);
    if (d - last_ctrl_write <= MARGIN) begin
      unclear("CTRL write next to a dispatch decision");
    end
    if (cur_started) begin
      for (int p = 0; p < PORTS; p++) begin
        retire(p, d);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      just_discarded[p] = '0;
      promote(p, d);
      discard_heads(p, d);
    end
    if (enable) begin
      for (int p = 0; p < PORTS; p++) begin
        dsp_next[p] = choose(p);
        if (prog[p] && dsp_next[p] >= 0 && t_first(cell_tag[dsp_next[p]])) begin
          stat_first_in_packet++;
        end
      end
      next_started = 1'b1;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        dsp_next[p] = -1;
      end
      next_started = 1'b0;
      aligned = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Start of slot and slot boundaries
  // ==========================================================================

  function automatic void slot_timing();
    if (sos) begin
      if (aligned) begin
        if ((cycle - align_cycle) % 16 != 0) begin
          err[E_SOS] = 1'b1;
        end
      end else if (enable) begin
        if (cycle - last_ctrl_write <= MARGIN) begin
          unclear("sos next to a CTRL write");
        end
        aligned       = 1'b1;
        align_cycle   = cycle;
        next_boundary = cycle + 4;
        next_started  = 1'b0;
        cur_started   = 1'b0;
        cur_c0        = -NEVER;
      end
    end
    if (aligned && cycle == next_boundary) begin
      cur_c0        = cycle;
      next_boundary = cycle + 16;
      cur_started   = next_started;
      for (int p = 0; p < PORTS; p++) begin
        dsp[p] = cur_started ? dsp_next[p] : -1;
      end
      if (cur_started) begin
        run_slot();
      end
    end
    if (aligned && cycle == cur_c0 + 13) begin
      decide(cycle);
    end
  endfunction

  // ==========================================================================
  // AHB-Lite bus
  // ==========================================================================

  function automatic logic address_ok(logic [11:0] addr, logic [2:0] size);
    if (size != 3'd2 || addr[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (addr[11]) begin
      return 1'b1;
    end
    return addr inside {A_CTRL, A_LOCK, A_STATUS, A_ERR, A_IRQ_EN, A_LOOP, A_DROPS};
  endfunction

  function automatic void register_write(logic [11:0] addr, logic [31:0] data);
    if (addr[11]) begin
      if (!addr[2]) begin
        low_hold = data;
      end else begin
        table_word[~live_table][addr[10:3]]  = {data, low_hold};
        table_valid[~live_table][addr[10:3]] = 1'b1;
        last_table_write = cycle;
      end
      return;
    end
    case (addr)
      A_CTRL: begin
        enable = data[0];
        if (data[8]) begin
          swap_pending = 1'b1;
        end
        last_ctrl_write = cycle;
      end
      A_LOCK:   lock_limit = data[7:0];
      A_ERR:    err = err & ~data[12:0];
      A_IRQ_EN: irq_en = data[12:0];
      A_DROPS:  drops = 0;
      default: ;
    endcase
  endfunction

  function automatic void register_read_check(logic [11:0] addr, logic [31:0] data);
    logic [63:0] word;
    if (addr[11]) begin
      if (table_valid[~live_table][addr[10:3]]) begin
        word = table_word[~live_table][addr[10:3]];
        if (data != (addr[2] ? word[63:32] : word[31:0])) begin
          fail($sformatf("TABLE read 0x%03h gave 0x%08h, expected 0x%08h", addr, data,
                         addr[2] ? word[63:32] : word[31:0]));
        end
      end
      return;
    end
    case (addr)
      A_CTRL: begin
        if (data[0] != enable) begin
          fail($sformatf("CTRL enable reads %0b, expected %0b", data[0], enable));
        end
        if (cycle - last_swap > 40 && data[8] != swap_pending) begin
          fail($sformatf("CTRL swap request reads %0b, expected %0b", data[8], swap_pending));
        end
      end
      A_LOCK: begin
        if (data[7:0] != lock_limit) begin
          fail($sformatf("LOCK reads %0d, expected %0d", data[7:0], lock_limit));
        end
      end
      A_IRQ_EN: begin
        if (data[12:0] != irq_en) begin
          fail($sformatf("IRQ_EN reads 0x%04h, expected 0x%04h", data[12:0], irq_en));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void ahb_cycle();
    if (ahb_busy) begin
      if (ahb_hreadyout) begin
        if (ahb_bad) begin
          if (!ahb_hresp || !ahb_err_first) begin
            fail($sformatf("AHB: address 0x%03h did not get a two-cycle ERROR response", ahb_addr));
          end
          err[E_AHB] = 1'b1;
        end else if (ahb_hresp) begin
          fail($sformatf("AHB: ERROR response to valid address 0x%03h", ahb_addr));
        end else if (ahb_write) begin
          register_write(ahb_addr, ahb_hwdata);
        end else begin
          register_read_check(ahb_addr, ahb_hrdata);
        end
        ahb_busy = 1'b0;
      end else begin
        if (ahb_hresp) begin
          if (!ahb_bad) begin
            fail($sformatf("AHB: ERROR response started for valid address 0x%03h", ahb_addr));
          end
          ahb_err_first = 1'b1;
        end
      end
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      ahb_busy      = 1'b1;
      ahb_addr      = ahb_haddr;
      ahb_write     = ahb_hwrite;
      ahb_bad       = !address_ok(ahb_haddr, ahb_hsize);
      ahb_err_first = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void check_egress();
    logic        valid;
    logic        first_beat;
    logic [63:0] data;
    longint      start;
    int          h;
    for (int o = 0; o < PORTS; o++) begin
      while (egr_start[o].size() > 0 && egr_start[o][0] + BEATS - 1 < cycle) begin
        h = egr_cell[o][0];
        cell_live[h] = 1'b0;
        void'(egr_start[o].pop_front());
        void'(egr_cell[o].pop_front());
      end
      valid = 1'b0;
      first_beat = 1'b0;
      data = '0;
      h = -1;
      if (egr_start[o].size() > 0 && egr_start[o][0] <= cycle) begin
        start      = egr_start[o][0];
        h          = egr_cell[o][0];
        valid      = 1'b1;
        first_beat = (cycle == start);
        data       = cell_beat[h][4'(cycle - start)];
      end
      if (egr_valid[o] != valid || egr_soc[o] != first_beat) begin
        if (valid) begin
          fail($sformatf("egress %0d: valid %0b soc %0b, expected beat %0d of cell %0d from input %0d",
                         o, egr_valid[o], egr_soc[o], cycle - start, cell_id[h], cell_port[h]));
        end else begin
          fail($sformatf("egress %0d: valid %0b soc %0b (cell %0d), expected idle",
                         o, egr_valid[o], egr_soc[o], egr_data[o*64+40 +: 24]));
        end
      end else if (valid && egr_data[o*64 +: 64] != data) begin
        fail($sformatf("egress %0d: beat %0d of cell %0d is 0x%016h, expected 0x%016h",
                       o, cycle - start, cell_id[h], egr_data[o*64 +: 64], data));
      end
    end
  endfunction

  // Credits are matched earliest deadline first. The deadlines are stretched
  // by one cycle for each earlier credit that is due, because a port returns
  // at most one pulse per cycle.
  function automatic void check_credits();
    int     best;
    longint due [$];
    longint last_due;
    for (int p = 0; p < PORTS; p++) begin
      if (ing_credit[p]) begin
        if (!port_up[p] || !ing_ready[p] || cycle == ready_rise[p]) begin
          fail($sformatf("credit on port %0d while ing_ready is low or rising", p));
        end else begin
          best = -1;
          for (int i = 0; i < credit_lo[p].size(); i++) begin
            if (credit_lo[p][i] <= cycle && (best < 0 || credit_hi[p][i] < credit_hi[p][best])) begin
              best = i;
            end
          end
          if (best < 0) begin
            fail($sformatf("credit on port %0d with no freed buffer", p));
          end else begin
            credit_lo[p].delete(best);
            credit_hi[p].delete(best);
            credit_init[p].delete(best);
          end
        end
      end
      if (credit_hi[p].size() > 0) begin
        due = credit_hi[p];
        due.sort();
        last_due = -NEVER;
        foreach (due[i]) begin
          last_due = (due[i] > last_due + 1) ? due[i] : last_due + 1;
          if (last_due < cycle) begin
            fail($sformatf("credit on port %0d missing since cycle %0d", p, due[i]));
            for (int k = 0; k < credit_hi[p].size(); k++) begin
              if (credit_hi[p][k] == due[i]) begin
                credit_lo[p].delete(k);
                credit_hi[p].delete(k);
                credit_init[p].delete(k);
                break;
              end
            end
            break;
          end
        end
      end
    end
  endfunction

  function automatic void check_ready();
    for (int p = 0; p < PORTS; p++) begin
      if (port_up[p]) begin
        if (!ing_ready[p]) begin
          fail($sformatf("ing_ready of port %0d fell outside reset", p));
          port_up[p] = 1'b0;
        end
      end else if (ing_ready[p]) begin
        port_up[p]    = 1'b1;
        ready_rise[p] = cycle;
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          add_credit(p, cycle + 1, cycle + QUEUE_DEPTH, 1'b1);
        end
      end else if (cycle == reset_rise + 64) begin
        fail($sformatf("ing_ready of port %0d did not rise after reset", p));
      end
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset   = 1'b1;
        reset_fall = cycle;
        reset_rise = NEVER;
        clear_all();
      end
      if (cycle >= reset_fall + RESET_DEPTH) begin
        if (ing_ready != '0) begin
          fail("ing_ready high in reset");
        end
        if (egr_valid != '0) begin
          fail("egr_valid high in reset");
        end
      end

      // The credit pin register may still hold a pulse one cycle after
      // ing_ready is low, and partners ignore credits while ing_ready is low.
      if (cycle > reset_fall + RESET_DEPTH && ing_credit != '0) begin
        fail("ing_credit high in reset");
      end
    end else begin
      if (in_reset) begin
        in_reset   = 1'b0;
        reset_rise = cycle;
      end
      if (cycle >= reset_fall + RESET_DEPTH) begin
        check_egress();
      end
      check_credits();
      check_ready();
      ahb_cycle();
      for (int p = 0; p < PORTS; p++) begin
        ingress_beat(p);
      end
      slot_timing();
    end
  end

  // ==========================================================================
  // Queries for the bench
  // ==========================================================================

  function automatic logic expected_irq();
    return |(err & irq_en);
  endfunction

  function automatic int cells_in_flight();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += held[p] + credit_lo[p].size();
      if (in_cell[p]) begin
        count++;
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      count += egr_start[o].size();
    end
    return count;
  endfunction

  function automatic int slot_phase();
    if (!aligned) begin
      return -1;
    end
    return int'((cycle - align_cycle - 4) % 16);
  endfunction

  function automatic byte fate_of(int id);
    if (!fate.exists(id)) begin
      return 8'd0;
    end
    return fate[id];
  endfunction

endmodule
