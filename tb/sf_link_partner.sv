// ============================================================================
// sf_link_partner.sv  Sixteen ingress link partners with credit counts
// ============================================================================

module sf_link_partner
  import sf_pkg::*;
(
  input  logic                      clk,
  input  longint                    cycle,
  input  logic [PORTS-1:0]          ing_ready,
  input  logic [PORTS-1:0]          ing_credit,
  output logic [PORTS-1:0]          ing_valid,
  output logic [PORTS-1:0]          ing_soc,
  output logic [PORTS*TAG_BITS-1:0] ing_tag,
  output logic [PORTS*64-1:0]       ing_data
);

  // ==========================================================================
  // Requests
  // ==========================================================================

  localparam int KIND_CELL  = 0;
  localparam int KIND_STRAY = 1;

  // Credit use of a request
  localparam int USE_CREDIT   = 0;
  localparam int SKIP_CREDIT  = 1;
  localparam int IGNORE_READY = 2;

  int          req_kind  [PORTS][$];
  logic [11:0] req_tag   [PORTS][$];
  longint      req_time  [PORTS][$];
  int          req_beats [PORTS][$];
  int          req_force [PORTS][$];
  int          req_gap   [PORTS][$];

  // ==========================================================================
  // Link state and the log of sent cells
  // ==========================================================================

  int          errors;
  int          credits    [PORTS];
  int          max_credits;
  logic        active     [PORTS];
  int          kind       [PORTS];
  int          force_mode [PORTS];
  int          beat       [PORTS];
  int          length     [PORTS];
  int          gap        [PORTS];
  int          end_gap    [PORTS];
  int          current_id [PORTS];
  logic [11:0] current_tag[PORTS];
  int          next_id;
  int          key_count  [PORTS*64];

  int          sent_port  [int];
  logic [11:0] sent_tag   [int];
  longint      sent_cycle [int];
  int          sent_seq   [int];

  logic [PORTS-1:0] ready_q;
  logic [PORTS-1:0] credit_q;

  initial begin
    errors      = 0;
    next_id     = 1;
    max_credits = 0;
    ing_valid   = '0;
    ing_soc     = '0;
    ing_tag     = '0;
    ing_data    = '0;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      active[p]  = 1'b0;
      gap[p]     = 0;
    end
    for (int k = 0; k < PORTS*64; k++) begin
      key_count[k] = 0;
    end
  end

  // ==========================================================================
  // Requests from the runs
  // ==========================================================================

  function automatic void push_cell(int p, logic [11:0] tag, longint not_before, int force_mode_value = USE_CREDIT);
    req_kind[p].push_back(KIND_CELL);
    req_tag[p].push_back(tag);
    req_time[p].push_back(not_before);
    req_beats[p].push_back(BEATS);
    req_force[p].push_back(force_mode_value);
    req_gap[p].push_back(0);
  endfunction

  // A short cell ends with valid low, or with the soc of the next request
  // when cut_by_soc is set and that request is due.
  function automatic void push_short(int p, logic [11:0] tag, int beats, longint not_before, logic cut_by_soc);
    req_kind[p].push_back(KIND_CELL);
    req_tag[p].push_back(tag);
    req_time[p].push_back(not_before);
    req_beats[p].push_back(beats);
    req_force[p].push_back(USE_CREDIT);
    req_gap[p].push_back(cut_by_soc ? 0 : 1);
  endfunction

  function automatic void push_stray(int p, int beats, longint not_before);
    req_kind[p].push_back(KIND_STRAY);
    req_tag[p].push_back('0);
    req_time[p].push_back(not_before);
    req_beats[p].push_back(beats);
    req_force[p].push_back(SKIP_CREDIT);
    req_gap[p].push_back(1);
  endfunction

  function automatic void flush(int p);
    req_kind[p].delete();
    req_tag[p].delete();
    req_time[p].delete();
    req_beats[p].delete();
    req_force[p].delete();
    req_gap[p].delete();
  endfunction

  function automatic logic port_idle(int p);
    return !active[p] && req_kind[p].size() == 0;
  endfunction

  function automatic logic all_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!port_idle(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Payload
  // ==========================================================================

  // Only beat 0 carries the cell number in clear. The upper half of the
  // later beats is scrambled, because a constant field would hide a beat
  // order fault in the slice that carries it.
  function automatic logic [63:0] payload(int id, int b, int p);
    logic [31:0] mix;
    logic [31:0] upper;
    mix   = 32'(id) * 32'h9E37_79B1 ^ 32'(b + 1) * 32'h85EB_CA6B ^ 32'(p) * 32'hC2B2_AE35;
    upper = {id[23:0], 4'(b), 4'(p)};
    if (b != 0) begin
      upper = upper ^ ({mix[15:0], mix[31:16]} * 32'h2545_F491);
    end
    return {upper, mix};
  endfunction

  // ==========================================================================
  // Link
  // ==========================================================================

  always @(posedge clk) begin
    ready_q  <= ing_ready;
    credit_q <= ing_credit;
  end

  function automatic void start_request(int p);
    int key;
    kind[p]       = req_kind[p].pop_front();
    current_tag[p] = req_tag[p].pop_front();
    void'(req_time[p].pop_front());
    length[p]     = req_beats[p].pop_front();
    force_mode[p] = req_force[p].pop_front();
    end_gap[p]    = req_gap[p].pop_front();
    active[p]     = 1'b1;
    beat[p]       = 0;
    if (kind[p] == KIND_STRAY) begin
      current_id[p] = 0;
      return;
    end
    if (force_mode[p] == USE_CREDIT && credits[p] <= 0) begin
      $display("ERROR cycle %0d: partner %0d sends without credit", cycle, p);
      errors++;
    end
    credits[p]--;
    current_id[p] = next_id;
    next_id++;
    key = p*64 + int'(current_tag[p][3:0])*4 + int'(current_tag[p][5:4]);
    sent_port[current_id[p]]  = p;
    sent_tag[current_id[p]]   = current_tag[p];
    sent_cycle[current_id[p]] = cycle;
    sent_seq[current_id[p]]   = key_count[key];
    key_count[key]++;
  endfunction

  function automatic logic may_start(int p);
    if (req_kind[p].size() == 0 || req_time[p][0] > cycle) begin
      return 1'b0;
    end
    if (!ready_q[p] && req_force[p][0] != IGNORE_READY) begin
      return 1'b0;
    end
    return req_kind[p][0] == KIND_STRAY || req_force[p][0] != USE_CREDIT || credits[p] > 0;
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin

      // Credit count, cleared while the core is not ready
      if (!ready_q[p]) begin
        credits[p] = 0;
        if (active[p] && force_mode[p] != IGNORE_READY) begin
          active[p] = 1'b0;
        end
      end else if (credit_q[p]) begin
        credits[p]++;
        if (credits[p] > QUEUE_DEPTH) begin
          $display("ERROR cycle %0d: partner %0d holds %0d credits", cycle, p, credits[p]);
          errors++;
        end
      end
      if (credits[p] > max_credits) begin
        max_credits = credits[p];
      end

      // Next beat
      if (active[p]) begin
        beat[p]++;
        if (beat[p] >= length[p]) begin
          active[p] = 1'b0;
          gap[p] = end_gap[p];
        end
      end
      if (!active[p]) begin
        if (gap[p] > 0) begin
          gap[p]--;
        end else if (may_start(p)) begin
          start_request(p);
        end
      end

      // Pins
      if (active[p]) begin
        ing_valid[p] = 1'b1;
        ing_soc[p]   = (kind[p] == KIND_CELL && beat[p] == 0);
        ing_tag[p*TAG_BITS +: TAG_BITS] = (beat[p] == 0) ? current_tag[p] : 12'h000;
        ing_data[p*64 +: 64] = payload(current_id[p], beat[p], p);
      end else begin
        ing_valid[p] = 1'b0;
        ing_soc[p]   = 1'b0;
        ing_tag[p*TAG_BITS +: TAG_BITS] = 12'h000;
        ing_data[p*64 +: 64] = '0;
      end
    end
  end

endmodule
