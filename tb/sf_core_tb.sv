// ============================================================================
// sf_core_tb.sv  Self-checking testbench of the switch core
// ============================================================================

module sf_core_tb;
  import sf_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================

  localparam logic [11:0] A_CTRL   = 12'h000;
  localparam logic [11:0] A_LOCK   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ERR    = 12'h00C;
  localparam logic [11:0] A_IRQ_EN = 12'h010;
  localparam logic [11:0] A_LOOP   = 12'h014;
  localparam logic [11:0] A_DROPS  = 12'h018;
  localparam logic [11:0] A_TABLE  = 12'h800;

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

  localparam int PATTERN_RANDOM   = 0;
  localparam int PATTERN_ROTATE   = 1;
  localparam int PATTERN_IDENTITY = 2;

  localparam int SKIP_CREDIT  = 1;
  localparam int IGNORE_READY = 2;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                      clk;
  logic                      rst_n;
  logic                      sos_pulse;
  logic                      sos_periodic;
  logic                      sos;
  logic [PORTS-1:0]          ing_valid;
  logic [PORTS-1:0]          ing_soc;
  logic [PORTS*TAG_BITS-1:0] ing_tag;
  logic [PORTS*64-1:0]       ing_data;
  logic [PORTS-1:0]          ing_credit;
  logic [PORTS-1:0]          ing_ready;
  logic [PORTS-1:0]          egr_valid;
  logic [PORTS-1:0]          egr_soc;
  logic [PORTS*64-1:0]       egr_data;
  logic                      irq;
  logic                      ahb_hsel;
  logic [11:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic                      ahb_hreadyout;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hresp;
  logic                      scan_en;
  logic [20:0]               scan_in;
  logic [20:0]               scan_out;

  real     period_ns;
  string   test;
  int      seed;
  longint  cycle;
  longint  watchdog;
  longint  release_cycle;
  int      bench_errors;
  int      bench_prints;

  assign sos        = sos_pulse | sos_periodic;
  assign ahb_hready = ahb_hreadyout;
  assign scan_en    = 1'b0;
  assign scan_in    = '0;

  // ==========================================================================
  // Design, model, link partners and bus master
  // ==========================================================================

  sf_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_soc       (ing_soc),
    .ing_tag       (ing_tag),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .ing_ready     (ing_ready),
    .egr_valid     (egr_valid),
    .egr_soc       (egr_soc),
    .egr_data      (egr_data),
    .sos           (sos),
    .irq           (irq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sf_ref_model u_model (
    .clk           (clk),
    .cycle         (cycle),
    .rst_n         (rst_n),
    .sos           (sos),
    .ing_valid     (ing_valid),
    .ing_soc       (ing_soc),
    .ing_tag       (ing_tag),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .ing_ready     (ing_ready),
    .egr_valid     (egr_valid),
    .egr_soc       (egr_soc),
    .egr_data      (egr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  sf_link_partner u_partner (
    .clk        (clk),
    .cycle      (cycle),
    .ing_ready  (ing_ready),
    .ing_credit (ing_credit),
    .ing_valid  (ing_valid),
    .ing_soc    (ing_soc),
    .ing_tag    (ing_tag),
    .ing_data   (ing_data)
  );

  sf_ahb_master u_ahb (
    .clk       (clk),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Clock, cycle count and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired in run %s", cycle, test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void fail(string msg);
    bench_errors++;
    if (bench_prints < 40) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
      bench_prints++;
    end
  endfunction

  function automatic void check(logic condition, string msg);
    if (!condition) begin
      fail(msg);
    end
  endfunction

  // ==========================================================================
  // Egress log: order per input, output and priority, no duplicate
  // ==========================================================================

  int     delivered    [int];
  longint delivered_at [int];
  int     last_seq     [PORTS*64];
  longint window_lo;
  longint window_hi;
  int     window_cells;

  initial begin
    for (int k = 0; k < PORTS*64; k++) begin
      last_seq[k] = -1;
    end
    window_lo    = 0;
    window_hi    = 0;
    window_cells = 0;
  end

  always @(posedge clk) begin
    int          id;
    int          src;
    int          key;
    logic [11:0] tag;
    for (int o = 0; o < PORTS; o++) begin
      if (egr_valid[o] && egr_soc[o] && cycle >= u_model.reset_fall + 4) begin
        id = int'(egr_data[o*64+40 +: 24]);
        if (!u_partner.sent_port.exists(id)) begin
          fail($sformatf("egress %0d carries unknown cell %0d", o, id));
        end else begin
          src = u_partner.sent_port[id];
          tag = u_partner.sent_tag[id];
          key = src*64 + o*4 + int'(tag[5:4]);
          if (delivered.exists(id)) begin
            fail($sformatf("cell %0d from input %0d delivered twice", id, src));
          end
          if (int'(tag[3:0]) != o) begin
            fail($sformatf("cell %0d for output %0d left on output %0d", id, tag[3:0], o));
          end
          if (u_partner.sent_seq[id] <= last_seq[key]) begin
            fail($sformatf("cell %0d from input %0d to output %0d priority %0d out of order",
                           id, src, o, tag[5:4]));
          end
          last_seq[key]    = u_partner.sent_seq[id];
          delivered[id]    = 1;
          delivered_at[id] = cycle;
          if (cycle >= window_lo && cycle < window_hi) begin
            window_cells++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Egress beats and credit pulses
  // ==========================================================================

  int     egress_beats [PORTS];
  longint credit_at    [PORTS][$];

  initial begin
    for (int o = 0; o < PORTS; o++) begin
      egress_beats[o] = 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (egr_valid[p]) begin
        egress_beats[p]++;
      end
      if (ing_credit[p] && ing_ready[p]) begin
        credit_at[p].push_back(cycle);
      end
    end
  end

  function automatic int credits_between(int p, longint from, longint to);
    int count;
    count = 0;
    foreach (credit_at[p][i]) begin
      if (credit_at[p][i] >= from && credit_at[p][i] <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int all_egress_beats();
    int total;
    total = 0;
    for (int o = 0; o < PORTS; o++) begin
      total += egress_beats[o];
    end
    return total;
  endfunction

  // ==========================================================================
  // Periodic start of slot on the aligned phase
  // ==========================================================================

  logic periodic_on;

  always @(negedge clk) begin
    sos_periodic = periodic_on && u_model.aligned && cycle > u_model.align_cycle
                   && (cycle - u_model.align_cycle) % 16 == 0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [11:0] make_tag(int dest, int prio, logic first, logic last,
                                           int off1 = 0, int off2 = 0);
    logic [11:0] tag;
    tag                       = '0;
    tag[TAG_DEST_LSB +: 4]    = 4'(dest);
    tag[TAG_PRIO_LSB +: 2]    = 2'(prio);
    tag[TAG_LAST]             = last;
    tag[TAG_OFF1_LSB +: 2]    = 2'(off1);
    tag[TAG_OFF2_LSB +: 2]    = 2'(off2);
    tag[TAG_FIRST]            = first;
    return tag;
  endfunction

  function automatic logic [11:0] random_tag(int dest, int prio, logic first, logic last);
    return make_tag(dest, prio, first, last, int'($urandom % 4), int'($urandom % 4));
  endfunction

  function automatic int pick(logic [15:0] mask);
    int choice;
    do begin
      choice = int'($urandom % 16);
    end while (!mask[choice]);
    return choice;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic        resp;
    u_ahb.transfer(addr, 1'b1, 3'd2, data, rdata, resp);
    check(!resp, $sformatf("write to 0x%03h got an ERROR response", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic resp;
    u_ahb.transfer(addr, 1'b0, 3'd2, 32'h0, data, resp);
    check(!resp, $sformatf("read of 0x%03h got an ERROR response", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
  endtask

  task automatic bad_access(logic [11:0] addr, logic write, logic [2:0] size);
    logic [31:0] rdata;
    logic        resp;
    u_ahb.transfer(addr, write, size, 32'hFFFF_FFFF, rdata, resp);
    check(resp, $sformatf("access to 0x%03h size %0d got no ERROR response", addr, size));
  endtask

  // ERR, DROPS and irq against the model once the events have settled
  task automatic settle_and_check(string step);
    tick(48);
    reg_expect(A_ERR, 32'h0000_1FFF, 32'(u_model.err), {"ERR after ", step});
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'(u_model.drops), {"DROPS after ", step});
    tick(4);
    check(irq == u_model.expected_irq(), $sformatf("irq is %0b after %s", irq, step));
  endtask

  task automatic clear_errors();
    reg_write(A_ERR, 32'h0000_1FFF);
    tick(4);
    check(irq == 1'b0, "irq stays high after ERR is cleared");
  endtask

  // ==========================================================================
  // Schedule table
  // ==========================================================================

  function automatic logic [7:0] random_perm_byte();
    int order [4];
    int j;
    int swap;
    logic [7:0] value;
    for (int i = 0; i < 4; i++) begin
      order[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      j = int'($urandom % (i + 1));
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      value[2*i +: 2] = 2'(order[i]);
    end
    return value;
  endfunction

  function automatic logic [63:0] table_entry(int entry, int pattern);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      if (pattern == PATTERN_IDENTITY) begin
        word[8*b +: 8] = 8'hE4;
      end else if (pattern == PATTERN_ROTATE) begin
        if (b < 4) begin
          word[8*b +: 8] = 8'hE4;
        end else begin
          for (int i = 0; i < 4; i++) begin
            word[8*b + 2*i +: 2] = 2'((i + entry) % 4);
          end
        end
      end else begin
        word[8*b +: 8] = random_perm_byte();
      end
    end
    return word;
  endfunction

  task automatic write_entry(int entry, logic [63:0] word);
    reg_write(A_TABLE + 12'(8*entry), word[31:0]);
    reg_write(A_TABLE + 12'(8*entry + 4), word[63:32]);
  endtask

  task automatic fill_table(int entries, int pattern);
    for (int e = 0; e < entries; e++) begin
      write_entry(e, table_entry(e, pattern));
    end
  endtask

  // ==========================================================================
  // Reset, bring-up, enable and disable
  // ==========================================================================

  task automatic core_reset(int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic wait_ports_up();
    longint limit;
    logic   ready;
    limit = cycle + 200;
    do begin
      tick(1);
      ready = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!u_model.port_up[p] || u_partner.credits[p] + u_model.held[p] != QUEUE_DEPTH) begin
          ready = 1'b0;
        end
      end
    end while (!ready && cycle < limit);
    check(ready, "ports did not receive their initial credits");
  endtask

  task automatic bring_up(int pattern);
    core_reset(16);
    tick(2);
    wait_ports_up();
    fill_table(256, pattern);
  endtask

  // The sos cycle is chosen relative to reset release so that every phase of
  // the free-running SRAM rotation can be reached.
  task automatic start_dispatch(logic swap, int phase);
    reg_write(A_CTRL, swap ? 32'h0000_0101 : 32'h0000_0001);
    tick(6);
    while (((cycle - release_cycle) % 4) != longint'(phase)) begin
      tick(1);
    end
    sos_pulse = 1'b1;
    tick(1);
    sos_pulse = 1'b0;
  endtask

  task automatic stop_dispatch();
    while (u_model.slot_phase() < 2 || u_model.slot_phase() > 5) begin
      tick(1);
    end
    reg_write(A_CTRL, 32'h0);
    while (u_model.aligned) begin
      tick(1);
    end
  endtask

  task automatic drain(int limit);
    longint stop;
    stop = cycle + limit;
    while ((!u_partner.all_idle() || u_model.cells_in_flight() != 0) && cycle < stop) begin
      tick(1);
    end
    check(u_partner.all_idle() && u_model.cells_in_flight() == 0,
          $sformatf("traffic did not drain (%0d cells in flight)", u_model.cells_in_flight()));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Random packets on the ports of port_mask: a packet starts in an interval
  // with load_pct probability and takes consecutive intervals on its link.
  task automatic random_traffic(logic [15:0] port_mask, longint start, int slots, int load_pct,
                                logic [15:0] dest_mask, logic [3:0] prio_mask,
                                int multi_pct, int max_length);
    longint t;
    longint stop;
    int     dest;
    int     prio;
    int     length;
    for (int p = 0; p < PORTS; p++) begin
      if (port_mask[p]) begin
        t = start + longint'($urandom % 16);
        stop = start + 16*slots;
        while (t < stop) begin
          if (int'($urandom % 100) < load_pct) begin
            dest = pick(dest_mask);
            do begin
              prio = int'($urandom % 4);
            end while (!prio_mask[prio]);
            length = 1;
            if (int'($urandom % 100) < multi_pct) begin
              length = 2 + int'($urandom % (max_length - 1));
            end
            for (int c = 0; c < length; c++) begin
              u_partner.push_cell(p, random_tag(dest, prio, c == 0, c == length - 1), t);
              t += 16;
            end
          end else begin
            t += 16;
          end
        end
      end
    end
  endtask

  // Exactly 40 % of the intervals of one segment carry a cell, at random
  // positions, as packets of one to six cells.
  task automatic plan_segment(int p, longint base, int first_interval, int intervals);
    int cells;
    int total;
    int length;
    int lengths [$];
    int gaps    [$];
    int position;
    int dest;
    int prio;
    cells = (intervals * 2 + 2) / 5;
    total = 0;
    while (total < cells) begin
      length = ($urandom % 2 == 0) ? 1 : 2 + int'($urandom % 5);
      if (total + length > cells) begin
        length = cells - total;
      end
      lengths.push_back(length);
      total += length;
    end
    for (int k = 0; k <= lengths.size(); k++) begin
      gaps.push_back(0);
    end
    for (int k = 0; k < intervals - cells; k++) begin
      gaps[$urandom % gaps.size()]++;
    end
    position = first_interval + gaps[0];
    foreach (lengths[k]) begin
      dest = int'($urandom % 16);
      prio = int'($urandom % 4);
      for (int c = 0; c < lengths[k]; c++) begin
        u_partner.push_cell(p, random_tag(dest, prio, c == 0, c == lengths[k] - 1),
                            base + 16*(position + c));
      end
      position += lengths[k] + gaps[k+1];
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    byte state;
    int  total;
    drain(20000);
    tick(40);
    reg_expect(A_ERR, 32'h0000_1FFF, 32'(u_model.err), "ERR at the end");
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'(u_model.drops), "DROPS at the end");
    for (int p = 0; p < PORTS; p++) begin
      check(u_partner.credits[p] == QUEUE_DEPTH - u_model.nobuf_count[p],
            $sformatf("partner %0d holds %0d credits at the end", p, u_partner.credits[p]));
    end
    for (int id = 1; id < u_partner.next_id; id++) begin
      state = u_model.fate_of(id);
      case (state)
        "X":     check(delivered.exists(id), $sformatf("cell %0d from input %0d was lost", id, u_partner.sent_port[id]));
        "L":     ;
        "A":     fail($sformatf("cell %0d is still queued at the end", id));
        default: check(!delivered.exists(id), $sformatf("dropped cell %0d was delivered", id));
      endcase
    end
    total = bench_errors + u_model.errors + u_partner.errors + u_ahb.errors;
    $display("cells sent %0d, dispatched %0d, delivered %0d, blocked %0d, retried next slot %0d",
             u_partner.next_id - 1, u_model.stat_dispatched, u_model.stat_delivered,
             u_model.stat_blocked, u_model.stat_retry_next);
    $display("ERR 0x%04h, DROPS %0d, aborts %0d, discards %0d, lock refusals %0d, priority losses %0d, swaps %0d, PERM words %0d",
             u_model.err, u_model.drops, u_model.stat_aborts, u_model.stat_discards, u_model.stat_lock_refused,
             u_model.stat_prio_loss, u_model.stat_swaps, u_model.stat_perm);
    $display("errors: bench %0d, model %0d, partner %0d, bus %0d",
             bench_errors, u_model.errors, u_partner.errors, u_ahb.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     warm;
    int     window;
    int     tail;
    longint start;
    int     phase [PORTS];
    int     offered;
    logic [31:0] loop_value;
    real    offered_pct;
    real    accepted_pct;

    warm   = 50;
    window = 640;
    tail   = 30;
    watchdog = 40000;
    bring_up(PATTERN_RANDOM);
    start_dispatch(1'b1, 0);
    start = cycle + 32;
    window_lo = start + 16*warm;
    window_hi = start + 16*(warm + window);
    for (int p = 0; p < PORTS; p++) begin
      phase[p] = int'($urandom % 16);
      plan_segment(p, start + phase[p], 0, warm);
      plan_segment(p, start + phase[p], warm, window);
      plan_segment(p, start + phase[p], warm + window, tail);
    end

    wait_until(window_hi + 16);
    reg_read(A_LOOP, loop_value);
    check(loop_value[4:0] != 0, "LOOP reads zero while dispatching");

    offered = 0;
    for (int id = 1; id < u_partner.next_id; id++) begin
      if (u_partner.sent_cycle[id] >= window_lo + phase[u_partner.sent_port[id]]
          && u_partner.sent_cycle[id] < window_hi + phase[u_partner.sent_port[id]]) begin
        offered++;
      end
    end
    offered_pct  = 100.0 * real'(offered) / real'(PORTS * window);
    accepted_pct = 100.0 * real'(window_cells) / real'(PORTS * window);
    $display("FIGURE offered_load_pct %.2f", offered_pct);
    $display("FIGURE accepted_load_pct %.2f", accepted_pct);
    $display("FIGURE loop_cycles %0d", loop_value[4:0]);
    $display("FIGURE window_start_ns %.1f", real'(window_lo) * period_ns);
    $display("FIGURE window_end_ns %.1f", real'(window_hi) * period_ns);
    finish_run();
  endtask

  // ==========================================================================
  // Run: contention and priorities
  // ==========================================================================

  task automatic run_contention();
    longint start;
    watchdog = 20000;
    bring_up(PATTERN_RANDOM);
    start_dispatch(1'b1, 1);

    // Hot spot on output 5, priority set by the input
    start = cycle + 24;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 5; k++) begin
        u_partner.push_cell(p, random_tag(5, p % 4, 1'b1, 1'b1), start);
      end
    end
    drain(6000);

    // Four outputs under heavy random load
    random_traffic(16'hFFFF, cycle + 16, 40, 80, 16'h00F0, 4'hF, 0, 1);
    drain(6000);

    // Two groups of outputs behind one stage 4 element
    random_traffic(16'hFFFF, cycle + 16, 30, 70, 16'hC00C, 4'b1001, 0, 1);
    drain(6000);

    check(u_model.stat_retry_next > 0, "no cell was blocked in one slot and delivered in the next");
    check(u_model.stat_prio_loss > 0, "no cell lost to a higher priority");
    finish_run();
  endtask

  // ==========================================================================
  // Run: packets and locks
  // ==========================================================================

  task automatic run_packets();
    longint start;
    watchdog = 20000;
    bring_up(PATTERN_RANDOM);
    start_dispatch(1'b1, 2);
    start = cycle + 24;

    // Packet from input 2 locks output 9 against inputs 7 and 11
    for (int c = 0; c < 6; c++) begin
      u_partner.push_cell(2, random_tag(9, 1, c == 0, c == 5), start);
    end
    for (int c = 0; c < 3; c++) begin
      u_partner.push_cell(7, random_tag(9, 3, 1'b1, 1'b1), start + 60);
    end
    for (int c = 0; c < 3; c++) begin
      u_partner.push_cell(11, random_tag(9, 0, c == 0, c == 2), start + 60);
    end

    // One-cell packet dispatched while a slow packet of input 12 is open
    u_partner.push_cell(12, random_tag(9, 0, 1'b1, 1'b1), start + 40);
    for (int c = 0; c < 4; c++) begin
      u_partner.push_cell(12, random_tag(14, 2, c == 0, c == 3), start + 60 + 48*c);
    end

    // Continuation with a wrong destination on input 4
    u_partner.push_cell(4, random_tag(3, 2, 1'b1, 1'b0), start);
    u_partner.push_cell(4, random_tag(3, 2, 1'b0, 1'b0), start);
    u_partner.push_cell(4, random_tag(12, 2, 1'b0, 1'b0), start);
    u_partner.push_cell(4, random_tag(3, 2, 1'b0, 1'b0), start);
    u_partner.push_cell(4, random_tag(3, 2, 1'b0, 1'b1), start);

    // First cells while a packet is open on input 5, same and other priority
    u_partner.push_cell(5, random_tag(6, 0, 1'b1, 1'b0), start);
    u_partner.push_cell(5, random_tag(6, 0, 1'b0, 1'b0), start);
    u_partner.push_cell(5, random_tag(1, 0, 1'b1, 1'b1), start);
    u_partner.push_cell(5, random_tag(2, 3, 1'b1, 1'b0), start);
    u_partner.push_cell(5, random_tag(6, 0, 1'b0, 1'b0), start);
    u_partner.push_cell(5, random_tag(6, 0, 1'b0, 1'b1), start);

    // Continuation of another priority on input 6
    u_partner.push_cell(6, random_tag(0, 1, 1'b1, 1'b0), start);
    u_partner.push_cell(6, random_tag(0, 3, 1'b0, 1'b0), start);
    u_partner.push_cell(6, random_tag(0, 1, 1'b0, 1'b1), start);
    drain(6000);

    // Random packets into four outputs
    random_traffic(16'hFF00, cycle + 16, 50, 70, 16'hF000, 4'hF, 60, 5);
    random_traffic(16'h00FF, cycle + 16, 50, 40, 16'h0F0F, 4'hF, 50, 4);
    drain(8000);

    check(u_model.stat_lock_refused > 0, "no cell was refused by a locked output");
    check(u_model.stat_first_in_packet > 0, "no one-cell packet left while a packet was in progress");
    check(u_model.err[E_DEST] && u_model.err[E_FIRST_OPEN] && u_model.err[E_ORPHAN],
          "the packet errors were not all reached");
    finish_run();
  endtask

  // ==========================================================================
  // Run: protocol errors
  // ==========================================================================

  task automatic run_errors();
    longint start;
    watchdog = 20000;
    bring_up(PATTERN_RANDOM);

    // NOBUF with dispatch off: sixteen cells fill every input, the next is dropped
    start = cycle;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < QUEUE_DEPTH; c++) begin
        u_partner.push_cell(p, random_tag((c + p) % PORTS, c % 4, 1'b1, 1'b1), start);
      end
      u_partner.push_cell(p, random_tag(p, 0, 1'b1, 1'b1), start, SKIP_CREDIT);
    end
    while (!u_partner.all_idle()) begin
      tick(1);
    end
    settle_and_check("NOBUF");
    for (int p = 0; p < PORTS; p++) begin
      check(u_model.nobuf_count[p] == 1,
            $sformatf("input %0d dropped %0d cells for NOBUF, expected 1", p, u_model.nobuf_count[p]));
    end
    check(u_model.err == 13'(1 << E_NOBUF), "NOBUF case raised other errors");
    reg_write(A_ERR, 32'(1 << E_NOBUF));
    settle_and_check("ERR clear with DROPS kept");
    start_dispatch(1'b1, 3);
    drain(3000);

    // Masked interrupt
    reg_write(A_IRQ_EN, 32'h0000_1FFF);
    settle_and_check("IRQ_EN set");

    // TRUNC by valid low
    u_partner.push_short(5, random_tag(2, 1, 1'b1, 1'b1), 7, cycle, 1'b0);
    drain(2000);
    settle_and_check("TRUNC by valid low");
    check(irq, "irq low with TRUNC enabled");
    clear_errors();

    // TRUNC by a new soc, the second cell goes through
    start = cycle;
    u_partner.push_short(6, random_tag(2, 1, 1'b1, 1'b1), 9, start, 1'b1);
    u_partner.push_cell(6, random_tag(8, 2, 1'b1, 1'b1), start);
    drain(2000);
    settle_and_check("TRUNC by soc");
    clear_errors();

    // STRAY
    u_partner.push_stray(7, 3, cycle);
    drain(2000);
    settle_and_check("STRAY");
    clear_errors();

    // ORPHAN with no open packet
    u_partner.push_cell(8, random_tag(4, 1, 1'b0, 1'b1), cycle);
    drain(2000);
    settle_and_check("ORPHAN");
    clear_errors();

    // ORPHAN of another priority, DEST and FIRST_OPEN inside open packets
    start = cycle;
    u_partner.push_cell(9, random_tag(4, 1, 1'b1, 1'b0), start);
    u_partner.push_cell(9, random_tag(4, 2, 1'b0, 1'b0), start);
    u_partner.push_cell(9, random_tag(4, 1, 1'b0, 1'b1), start);
    drain(2000);
    settle_and_check("ORPHAN of another priority");
    clear_errors();

    start = cycle;
    u_partner.push_cell(10, random_tag(11, 2, 1'b1, 1'b0), start);
    u_partner.push_cell(10, random_tag(12, 2, 1'b0, 1'b0), start);
    u_partner.push_cell(10, random_tag(11, 2, 1'b0, 1'b1), start);
    drain(2000);
    settle_and_check("DEST");
    clear_errors();

    start = cycle;
    u_partner.push_cell(11, random_tag(13, 3, 1'b1, 1'b0), start);
    u_partner.push_cell(11, random_tag(14, 3, 1'b1, 1'b1), start);
    u_partner.push_cell(11, random_tag(13, 3, 1'b0, 1'b1), start);
    drain(2000);
    settle_and_check("FIRST_OPEN");
    clear_errors();

    // DROPS clears on any write
    reg_write(A_DROPS, 32'h0);
    settle_and_check("DROPS write");

    // Mask selects the interrupt source
    reg_write(A_IRQ_EN, 32'(1 << E_STRAY));
    u_partner.push_short(12, random_tag(1, 0, 1'b1, 1'b1), 5, cycle, 1'b0);
    drain(2000);
    settle_and_check("TRUNC masked");
    check(!irq, "irq high for a masked error");
    u_partner.push_stray(12, 1, cycle);
    drain(2000);
    settle_and_check("STRAY unmasked");
    check(irq, "irq low for an unmasked error");
    clear_errors();

    // DROPS past its maximum
    drops_saturate();
    finish_run();
  endtask

  // Every input cuts a one-beat cell short in every cycle, so DROPS gains
  // sixteen a cycle and passes 0xFFFF after about 4,100 cycles.
  task automatic drops_saturate();
    int cells;
    cells = 65536 / PORTS + 16;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < cells; c++) begin
        u_partner.push_short(p, make_tag((p + c) % PORTS, c % 4, 1'b1, 1'b1), 1, cycle, 1'b1);
      end
    end
    while (!u_partner.all_idle()) begin
      tick(1);
    end
    settle_and_check("DROPS saturation");
    check(u_model.drops == 65535, $sformatf("model counts %0d drops, expected to hold at 65535", u_model.drops));
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'h0000_FFFF, "DROPS after more than 65535 drops");
    check(u_model.err == 13'(1 << E_TRUNC), "cells cut short raised another error than TRUNC");

    // Any write clears the saturated count
    reg_write(A_DROPS, 32'h0000_FFFF);
    settle_and_check("DROPS write after saturation");
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'h0, "DROPS written after saturation");
    clear_errors();
  endtask

  // ==========================================================================
  // Run: credits and ing_ready
  // ==========================================================================

  task automatic run_credits();
    longint start;
    int     aborts;
    watchdog = 24000;
    bring_up(PATTERN_RANDOM);
    reg_write(A_LOCK, 32'd6);
    start_dispatch(1'b1, 0);

    // Back pressure: eight inputs at full rate into two outputs
    start = cycle + 16;
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 24; c++) begin
        u_partner.push_cell(p, random_tag(c % 2, int'($urandom % 4), 1'b1, 1'b1), start);
      end
    end
    drain(8000);

    // A packet that times out, then twenty continuations that are all dropped
    aborts = u_model.stat_aborts;
    u_partner.push_cell(12, random_tag(13, 1, 1'b1, 1'b0), cycle);
    u_partner.push_cell(12, random_tag(13, 1, 1'b0, 1'b0), cycle);
    while (u_model.stat_aborts == aborts) begin
      tick(1);
    end
    tick(8);
    for (int c = 0; c < 20; c++) begin
      u_partner.push_cell(12, random_tag(13, 1, 1'b0, c == 19), cycle);
    end
    u_partner.push_cell(12, random_tag(13, 1, 1'b1, 1'b1), cycle);
    drain(4000);
    check(u_model.err[E_TIMEOUT] && u_model.err[E_ORPHAN], "the aborted packet was not seen");

    // Reset of the core alone: partners keep their counts until ing_ready falls
    settle_and_check("aborted packet");
    core_reset(20);
    tick(2);
    wait_ports_up();
    fill_table(256, PATTERN_RANDOM);
    start_dispatch(1'b1, 1);
    random_traffic(16'hFFFF, cycle + 16, 30, 50, 16'hFFFF, 4'hF, 30, 4);
    check(u_partner.max_credits <= QUEUE_DEPTH, "a partner held more credits than buffers");
    finish_run();
  endtask

  // ==========================================================================
  // Run: AHB registers and schedule tables
  // ==========================================================================

  task automatic check_status(logic aligned, logic pending, logic live);
    logic [31:0] data;
    int          index;
    reg_read(A_STATUS, data);
    check(data[0] == aligned && data[1] == pending && data[2] == live,
          $sformatf("STATUS reads 0x%08h, expected aligned %0b pending %0b live %0b",
                    data, aligned, pending, live));
    if (aligned) begin
      index = int'(data[15:8]);
      check(((index - int'(u_model.cur_index) + 256) % 256) <= 1
            || ((int'(u_model.cur_index) - index + 256) % 256) <= 1,
            $sformatf("STATUS slot index %0d, model %0d", index, u_model.cur_index));
    end
  endtask

  task automatic check_wait_states();
    logic [31:0] data;
    logic        resp;
    reg_read(A_LOCK, data);
    check(u_ahb.wait_states == 1, $sformatf("register read took %0d wait states, expected 1", u_ahb.wait_states));
    reg_read(A_TABLE + 12'h10, data);
    check(u_ahb.wait_states == 2, $sformatf("table read took %0d wait states, expected 2", u_ahb.wait_states));

    // A register read right behind a write of the same register
    u_ahb.transfer_pair(A_LOCK, 1'b1, 32'h0000_003C, A_LOCK, 1'b0, 32'h0, data, resp);
    check(!resp && data[7:0] == 8'h3C, $sformatf("LOCK read right behind its write gives 0x%02h", data[7:0]));
    check(u_ahb.wait_states == 1,
          $sformatf("register read behind a write took %0d wait states, expected 1", u_ahb.wait_states));
    reg_write(A_LOCK, 32'd32);
  endtask

  // The macro takes the high-word write one cycle after its data phase, so a
  // table read in the next data phase must wait for it and see the new word.
  task automatic table_write_then_read(int entry, logic read_high);
    logic [63:0] word;
    logic [31:0] data;
    logic        resp;
    word = table_entry(entry, PATTERN_RANDOM);
    reg_write(A_TABLE + 12'(8*entry), word[31:0]);
    u_ahb.transfer_pair(A_TABLE + 12'(8*entry + 4), 1'b1, word[63:32],
                        A_TABLE + 12'(8*entry + (read_high ? 4 : 0)), 1'b0, 32'h0, data, resp);
    check(!resp, $sformatf("table read of entry %0d behind its write got an ERROR response", entry));
    check(data == (read_high ? word[63:32] : word[31:0]),
          $sformatf("table entry %0d read behind its write gives 0x%08h", entry, data));
    check(u_ahb.wait_states == 3,
          $sformatf("table read behind a high-word write took %0d wait states, expected 3", u_ahb.wait_states));
  endtask

  task automatic run_ahb();
    logic [63:0] word;
    logic [31:0] data;
    int          entry;
    watchdog = 30000;
    core_reset(16);
    tick(2);
    wait_ports_up();

    // Reset values
    reg_expect(A_CTRL,   32'h0000_0101, 32'h0, "CTRL");
    reg_expect(A_LOCK,   32'h0000_00FF, 32'd32, "LOCK");
    reg_expect(A_STATUS, 32'h0000_FF07, 32'h0, "STATUS");
    reg_expect(A_ERR,    32'h0000_1FFF, 32'h0, "ERR");
    reg_expect(A_IRQ_EN, 32'h0000_1FFF, 32'h0, "IRQ_EN");
    reg_expect(A_DROPS,  32'h0000_FFFF, 32'h0, "DROPS");
    check(!irq, "irq high after reset");

    // Read and write
    reg_write(A_LOCK, 32'h0000_00A5);
    reg_expect(A_LOCK, 32'h0000_00FF, 32'h0000_00A5, "LOCK");
    reg_write(A_LOCK, 32'd32);
    reg_write(A_IRQ_EN, 32'h0000_1555);
    reg_expect(A_IRQ_EN, 32'h0000_1FFF, 32'h0000_1555, "IRQ_EN");
    reg_write(A_IRQ_EN, 32'h0);

    // Invalid accesses
    bad_access(12'h01C, 1'b0, 3'd2);
    bad_access(12'h100, 1'b1, 3'd2);
    bad_access(12'h7FC, 1'b0, 3'd2);
    bad_access(A_LOCK, 1'b0, 3'd0);
    bad_access(A_CTRL, 1'b1, 3'd1);
    reg_expect(A_LOCK, 32'h0000_00FF, 32'd32, "LOCK after a rejected write");
    reg_expect(A_CTRL, 32'h0000_0101, 32'h0, "CTRL after a rejected write");
    u_partner.push_stray(1, 2, cycle);
    settle_and_check("invalid accesses");
    reg_write(A_ERR, 32'(1 << E_AHB));
    settle_and_check("clearing AHB only");
    check(u_model.err == 13'(1 << E_STRAY), "ERR clear of one bit went wrong in the model");
    clear_errors();

    // Shadow table with two words that are not permutations
    for (int e = 0; e < 256; e++) begin
      word = table_entry(e, PATTERN_RANDOM);
      if (e == 7) begin
        word[31:24] = 8'h00;
      end
      if (e == 200) begin
        word[55:48] = 8'h5A;
      end
      write_entry(e, word);
    end
    for (int k = 0; k < 12; k++) begin
      entry = (k < 2) ? ((k == 0) ? 7 : 200) : int'($urandom % 256);
      reg_read(A_TABLE + 12'(8*entry), data);
      reg_read(A_TABLE + 12'(8*entry + 4), data);
    end

    // Swap request pending until the first slot
    reg_write(A_CTRL, 32'h0000_0100);
    reg_expect(A_CTRL, 32'h0000_0101, 32'h0000_0100, "CTRL with a swap request");
    reg_write(A_CTRL, 32'h0000_0000);
    reg_expect(A_CTRL, 32'h0000_0101, 32'h0000_0100, "CTRL after writing 0 to the swap bit");
    check_status(1'b0, 1'b1, 1'b0);
    start_dispatch(1'b0, 2);
    tick(60);
    check_status(1'b1, 1'b0, 1'b1);

    // Traffic through both tables and the wrap
    random_traffic(16'hFFFF, cycle + 16, 290, 45, 16'hFFFF, 4'hF, 30, 4);
    tick(300);
    fill_table(256, PATTERN_RANDOM);
    for (int k = 0; k < 8; k++) begin
      entry = int'($urandom % 256);
      reg_read(A_TABLE + 12'(8*entry), data);
      reg_read(A_TABLE + 12'(8*entry + 4), data);
    end
    while (u_model.slot_phase() != 4) begin
      tick(1);
    end
    reg_write(A_CTRL, 32'h0000_0101);
    reg_expect(A_CTRL, 32'h0000_0101, 32'h0000_0101, "CTRL with the second swap request");
    check_status(1'b1, 1'b1, 1'b1);
    while (u_model.stat_swaps < 2) begin
      tick(1);
    end
    tick(60);
    check_status(1'b1, 1'b0, 1'b0);
    reg_read(A_LOOP, data);
    check(data[4:0] != 0, "LOOP reads zero while dispatching");
    drain(8000);
    check(u_model.err[E_PERM], "the words that are not permutations were never used");

    // Wait states, and transfers back to back
    stop_dispatch();
    check_wait_states();
    for (int k = 0; k < 4; k++) begin
      table_write_then_read(30 + k, k % 2 == 1);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset in mid-traffic
  // ==========================================================================

  // The reset pipeline is four stages deep, so the pin falls four cycles
  // before the blocks see the reset in slot cycle block_phase.
  task automatic reset_in_slot(int block_phase);
    logic busy;
    full_rate_burst(8, block_phase);
    tick(16*5);
    while (u_model.slot_phase() != block_phase - 4) begin
      tick(1);
    end
    busy = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (u_model.dsp[p] < 0) begin
        busy = 1'b0;
      end
      u_partner.flush(p);
    end
    check(busy, $sformatf("an input had no cell in the slot reset in cycle %0d", block_phase));
    core_reset(8);
    reg_expect(A_LOCK, 32'h0000_00FF, 32'd32, "LOCK read in the first cycle after reset");
    tick(2);
    wait_ports_up();
    fill_table(256, PATTERN_RANDOM);
    start_dispatch(1'b1, block_phase % 4);
    full_rate_burst(4, block_phase + 1);
    drain(4000);
    settle_and_check($sformatf("reset in slot cycle %0d", block_phase));
  endtask

  task automatic run_reset();
    logic [31:0] data;
    longint      fall;
    int          early_id;
    watchdog = 24000;
    bring_up(PATTERN_RANDOM);
    start_dispatch(1'b1, 1);
    random_traffic(16'hFFFF, cycle + 16, 120, 60, 16'hFFFF, 4'hF, 40, 5);
    tick(16*40 + 7);

    // Reset while cells are everywhere; a partner that ignores ing_ready
    // sends one cell that must vanish
    u_partner.flush(6);
    u_partner.flush(9);
    fall = cycle;
    u_partner.push_cell(9, random_tag(3, 0, 1'b1, 1'b1), fall + 6, IGNORE_READY);
    u_partner.push_cell(6, random_tag(4, 2, 1'b1, 1'b1), 0, SKIP_CREDIT);
    rst_n = 1'b0;
    tick(30);
    rst_n = 1'b1;
    release_cycle = cycle;

    // Write and read in the first cycle after reset
    reg_write(A_LOCK, 32'h0000_0055);
    reg_read(A_LOCK, data);
    check(data[7:0] == 8'h55, $sformatf("LOCK written in the first cycle after reset reads 0x%02h", data[7:0]));
    reg_write(A_LOCK, 32'd32);
    tick(2);
    wait_ports_up();
    early_id = 0;
    for (int id = u_partner.next_id - 1; id > 0 && u_partner.sent_cycle[id] >= release_cycle; id--) begin
      if (u_partner.sent_port[id] == 6) begin
        early_id = id;
      end
    end
    check(early_id > 0 && u_partner.sent_cycle[early_id] == u_model.ready_rise[6] + 1,
          "the cell on input 6 did not start in the first cycle after ing_ready rose");
    fill_table(256, PATTERN_RANDOM);
    start_dispatch(1'b1, 3);
    drain(8000);

    // Acknowledges in flight on every input
    reset_in_slot(12);
    reset_in_slot(13);
    random_traffic(16'hFFFF, cycle + 16, 30, 50, 16'hFFFF, 4'hF, 30, 4);
    finish_run();
  endtask

  // ==========================================================================
  // Run: enable, disable and sos alignment
  // ==========================================================================

  task automatic full_rate_burst(int cells, int shift);
    longint start;
    start = cycle + 8;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < cells; k++) begin
        u_partner.push_cell(p, random_tag((p + k + shift) % 16, int'($urandom % 4), 1'b1, 1'b1), start);
      end
    end
  endtask

  // Dispatch is turned off in the slot that carries a one-cell packet of
  // input 0 and the first cell of a packet of input 1. The slot boundaries
  // that follow have no slot_start, so nothing may be sent again, and the
  // packet must outlast a lock limit of two slots.
  task automatic disable_after_dispatch();
    longint slot_c0;
    longint restart;
    int     first_id;
    int     beats;
    int     output_beats;
    int     cells [$];
    logic [31:0] data;

    reg_write(A_LOCK, 32'd2);
    start_dispatch(1'b0, 1);
    slot_c0  = u_model.align_cycle + 20 + 16*3;
    first_id = u_partner.next_id;
    u_partner.push_cell(0, random_tag(3, 0, 1'b1, 1'b1), slot_c0 - 35);
    u_partner.push_cell(1, random_tag(7, 2, 1'b1, 1'b0), slot_c0 - 35);
    u_partner.push_cell(1, random_tag(7, 2, 1'b0, 1'b0), slot_c0 + 40);
    u_partner.push_cell(1, random_tag(7, 2, 1'b0, 1'b1), slot_c0 + 40);

    // Enable off in cycle 2 of slot N
    wait_until(slot_c0 + 2);
    output_beats = egress_beats[3];
    check(u_model.dsp[0] >= 0 && u_model.dsp[1] >= 0, "inputs 0 and 1 have no cell in slot N");
    reg_write(A_CTRL, 32'h0);
    while (u_model.aligned) begin
      tick(1);
    end

    // Three slots without slot_start
    wait_until(slot_c0 + 30);
    beats = all_egress_beats();
    wait_until(slot_c0 + 16*4);
    reg_expect(A_ERR, 32'h0000_1FFF, 32'h0, "ERR with dispatch off");
    start_dispatch(1'b0, 2);
    restart = u_model.align_cycle;
    wait_until(restart + 34);
    check(all_egress_beats() == beats,
          $sformatf("%0d egress beats with dispatch off", all_egress_beats() - beats));
    check(egress_beats[3] - output_beats == BEATS,
          $sformatf("%0d beats on output 3 for one cell", egress_beats[3] - output_beats));
    for (int p = 0; p < PORTS; p++) begin
      check(credits_between(p, slot_c0 + 25, restart + 36) == 0,
            $sformatf("credit on input %0d with dispatch off", p));
    end

    drain(3000);
    settle_and_check("dispatch off after a dispatch");
    sent_on(0, first_id, cells);
    check(cells.size() == 1, "input 0 did not send one cell");
    if (cells.size() == 1) begin
      expect_delivery(cells[0], slot_c0 + 14, "one-cell packet of input 0");
    end
    sent_on(1, first_id, cells);
    check(cells.size() == 3, "input 1 did not send three cells");
    if (cells.size() == 3) begin
      expect_delivery(cells[0], slot_c0 + 14, "first cell of input 1");
      expect_delivery(cells[1], restart + 20 + 14, "continuation of input 1");
      expect_delivery(cells[2], restart + 36 + 14, "last cell of input 1");
    end
    reg_expect(A_ERR, 32'h0000_1FFF, 32'h0, "ERR after the restart");
    reg_write(A_LOCK, 32'd8);
    stop_dispatch();
  endtask

  task automatic run_enable();
    longint aligned_at;
    watchdog = 24000;
    bring_up(PATTERN_RANDOM);
    reg_write(A_LOCK, 32'd8);

    // Every rotation phase against the slot counter
    for (int phase = 0; phase < 4; phase++) begin
      start_dispatch(phase == 0, phase);
      periodic_on = (phase == 1);
      full_rate_burst(10, phase);
      if (phase == 2) begin
        tick(100);
        aligned_at = u_model.align_cycle;
        while ((cycle - aligned_at) % 16 != 5) begin
          tick(1);
        end
        sos_pulse = 1'b1;
        tick(1);
        sos_pulse = 1'b0;
      end
      drain(4000);
      periodic_on = 1'b0;
      stop_dispatch();
      settle_and_check($sformatf("phase %0d", phase));
      if (phase == 2) begin
        check(u_model.err == 13'(1 << E_SOS), "the late sos was not flagged");
        clear_errors();
      end
    end

    // Slot boundaries without slot_start
    disable_after_dispatch();

    // Dispatch off for longer than the lock limit inside a packet
    start_dispatch(1'b0, 1);
    for (int c = 0; c < 6; c++) begin
      u_partner.push_cell(3, random_tag(10, 2, c == 0, c == 5), cycle + 8);
    end
    full_rate_burst(3, 7);
    while (!u_model.prog[3]) begin
      tick(1);
    end
    stop_dispatch();
    tick(16*14);
    start_dispatch(1'b0, 2);
    drain(4000);
    check(!u_model.err[E_TIMEOUT], "a packet timed out while dispatch was off");
    finish_run();
  endtask

  // ==========================================================================
  // Run: two long packets meeting at stage 3
  // ==========================================================================

  // With the rotating table and zero offsets, input 4k+m reaches input m of
  // every stage 4 element. A batch pairs the four inputs of each stage 4
  // element on two of its outputs, and batches are two slots apart so that
  // the losers retry alone.
  function automatic int tie_dest(int p, int batch);
    int k;
    int m;
    int pairing;
    int rotation;
    int shift;
    int j;
    logic second;
    k        = p / 4;
    m        = p % 4;
    pairing  = (batch / 4) % 3;
    rotation = batch % 4;
    shift    = (batch / 12) % 4;
    j        = (k + m + shift) % 4;
    case (pairing)
      0:       second = (m >= 2);
      1:       second = (m % 2 == 1);
      default: second = (m == 1 || m == 2);
    endcase
    return 4*j + (second ? (rotation + 2) % 4 : rotation);
  endfunction

  function automatic int wrap_ties_seen();
    int count;
    count = 0;
    for (int o = 0; o < PORTS; o++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (u_model.wrap_tie[o][a][b]) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  task automatic tie_sweep(int rounds);
    longint start;
    int     blocked;
    for (int round = 0; round < rounds && wrap_ties_seen() < PORTS*6; round++) begin
      blocked = u_model.stat_blocked;
      start = cycle + 16 + 16*round;
      for (int batch = 0; batch < 48; batch++) begin
        for (int p = 0; p < PORTS; p++) begin
          u_partner.push_cell(p, make_tag(tie_dest(p, batch), batch % 4, 1'b1, 1'b1), start + 32*batch);
        end
      end
      drain(4000);
      check(u_model.stat_blocked - blocked == 48*PORTS/2,
            $sformatf("%0d cells blocked in a tie sweep, expected %0d", u_model.stat_blocked - blocked, 48*PORTS/2));
    end
    check(wrap_ties_seen() == PORTS*6,
          $sformatf("%0d of %0d stage 4 output and input pairs met in a tie across the rotating base",
                    wrap_ties_seen(), PORTS*6));
  endtask

  task automatic run_starvation();
    longint start;
    longint first_dispatch;
    int     first_id;
    watchdog = 16000;
    bring_up(PATTERN_ROTATE);
    start_dispatch(1'b1, 0);
    start = cycle + 24;
    first_id = u_partner.next_id;

    // Inputs 0 and 4 reach stage 3 element 0 on neighbouring ports
    for (int c = 0; c < 20; c++) begin
      u_partner.push_cell(0, make_tag(1, 1, c == 0, c == 19), start);
      u_partner.push_cell(4, make_tag(2, 1, c == 0, c == 19), start);
    end
    drain(6000);
    first_dispatch = start + 16 + 10;
    for (int id = first_id; id < u_partner.next_id; id++) begin
      check(delivered.exists(id) && delivered_at[id] <= first_dispatch + 16*60 + 30,
            $sformatf("cell %0d of input %0d not delivered within 60 slots", id, u_partner.sent_port[id]));
    end
    check(!u_model.err[E_TIMEOUT], "a lock timed out");

    // Ties at every stage 4 output
    tie_sweep(3);
    finish_run();
  endtask

  // ==========================================================================
  // Lock cases on every input and output
  // ==========================================================================

  // Input p sends to output (5p + shift) mod 16, so each output is used once.
  function automatic int port_dest(int p, int shift);
    return (5*p + shift) % PORTS;
  endfunction

  task automatic wait_packets_open(int shift, longint limit);
    logic settled;
    do begin
      tick(1);
      settled = u_partner.all_idle();
      for (int p = 0; p < PORTS; p++) begin
        if (u_model.held[p] != 0) begin
          settled = 1'b0;
        end
      end
    end while (!settled && cycle < limit);
    for (int p = 0; p < PORTS; p++) begin
      check(u_model.prog[p] && u_model.prog_dest[p] == 4'(port_dest(p, shift)),
            $sformatf("packet of input %0d to output %0d not in progress", p, port_dest(p, shift)));
    end
  endtask

  // Each input's continuation becomes eligible in the decision that aborts
  // its packet, so it is discarded from the head while the last cell is
  // still on the link.
  task automatic timeout_every_port(int limit, int shift);
    int     aborts;
    int     discards;
    int     found;
    longint abort_at;
    aborts   = u_model.stat_aborts;
    discards = u_model.stat_discards;
    for (int p = 0; p < PORTS; p++) begin
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b1, 1'b0), cycle + 8);
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b0, 1'b0), cycle + 8);
    end
    wait_packets_open(shift, cycle + 2000);

    for (int p = 0; p < PORTS; p++) begin
      abort_at = u_model.prog_confirm[p] + 16*limit;
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b0, 1'b0), abort_at - 27);
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b0, 1'b1), abort_at - 27);
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b1, 1'b1), abort_at + 5);
    end
    drain(4000);
    settle_and_check("timeout on every input");
    check(u_model.stat_aborts - aborts == PORTS,
          $sformatf("%0d packets aborted, expected %0d", u_model.stat_aborts - aborts, PORTS));
    check(u_model.stat_discards - discards == PORTS,
          $sformatf("%0d continuations discarded, expected %0d", u_model.stat_discards - discards, PORTS));
    found = 0;
    for (int id = u_partner.next_id - 1; id > 0 && found < PORTS; id--) begin
      if (u_partner.sent_tag[id][TAG_FIRST] && u_partner.sent_tag[id][TAG_LAST]) begin
        found++;
        check(delivered.exists(id),
              $sformatf("first cell of input %0d after the timeout was not delivered", u_partner.sent_port[id]));
      end
    end
    clear_errors();
  endtask

  // One packet at a time on every output, at full link rate, or with one
  // empty interval after the first cell when gap is set.
  task automatic short_limit_packets(int limit, logic gap);
    longint start;
    int     p;
    int     dest;
    reg_write(A_LOCK, 32'(limit));
    start = cycle + 16;
    for (int k = 0; k < PORTS; k++) begin
      p    = (3*k + limit) % PORTS;
      dest = port_dest(k, limit);
      u_partner.push_cell(p, random_tag(dest, k % 4, 1'b1, 1'b0), start + 64*k);
      u_partner.push_cell(p, random_tag(dest, k % 4, 1'b0, 1'b0), start + 64*k + (gap ? 32 : 16));
      u_partner.push_cell(p, random_tag(dest, k % 4, 1'b0, 1'b1), start + 64*k + (gap ? 48 : 32));
    end
    drain(4000);
    settle_and_check($sformatf("packets with lock limit %0d", limit));
    check(!u_model.err[E_TIMEOUT], $sformatf("a packet timed out with lock limit %0d", limit));
  endtask

  // A limit above 127 needs the top bit of every slice timer.
  task automatic long_limit_timeout(int limit, int shift);
    int     aborts;
    longint stop;
    reg_write(A_LOCK, 32'(limit));
    aborts = u_model.stat_aborts;
    for (int p = 0; p < PORTS; p++) begin
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b1, 1'b0), cycle + 8);
    end
    wait_packets_open(shift, cycle + 2000);
    stop = cycle + 16*(limit + 24);
    while (u_model.stat_aborts - aborts < PORTS && cycle < stop) begin
      tick(1);
    end
    check(u_model.stat_aborts - aborts == PORTS,
          $sformatf("%0d packets aborted with lock limit %0d", u_model.stat_aborts - aborts, limit));
    tick(8);
    for (int p = 0; p < PORTS; p++) begin
      u_partner.push_cell(p, random_tag(port_dest(p, shift), p % 4, 1'b1, 1'b1), cycle);
    end
    drain(4000);
    settle_and_check($sformatf("timeout with lock limit %0d", limit));
    check(u_model.err[E_TIMEOUT], "the long lock limit never expired");
    clear_errors();
  endtask

  // ==========================================================================
  // Aborts next to later packets of the same input
  // ==========================================================================

  function automatic void sent_on(int p, int first_id, ref int ids [$]);
    ids.delete();
    for (int id = first_id; id < u_partner.next_id; id++) begin
      if (u_partner.sent_port[id] == p) begin
        ids.push_back(id);
      end
    end
  endfunction

  function automatic void expect_soc(int id, longint at, string name);
    check(u_partner.sent_cycle[id] == at,
          $sformatf("%s started at cycle %0d, planned for %0d", name, u_partner.sent_cycle[id], at));
  endfunction

  function automatic void expect_delivery(int id, longint at, string name);
    if (!delivered.exists(id)) begin
      fail($sformatf("%s (cell %0d) was not delivered", name, id));
    end else begin
      check(delivered_at[id] == at,
            $sformatf("%s left at cycle %0d, expected %0d", name, delivered_at[id], at));
    end
  endfunction

  function automatic void expect_discard(int id, string name);
    check(u_model.fate_of(id) == "D" && !delivered.exists(id),
          $sformatf("%s (cell %0d) was not discarded", name, id));
  endfunction

  // Input 4 sends C and input 0 sends A then B, all at full link rate. The
  // table is identity with zero offsets, so inputs 0 and 4 meet at stage 3
  // element 0, except in split_slot, whose entry moves input 4 to element 1.
  // C's continuations beat A-cont in the next two slots, and with a limit of
  // two A times out in the slot that dispatched A-cont. B-first reaches the
  // head in that decision, takes part from the next one, and B must pass whole.
  task automatic abort_with_first_behind(int split_slot);
    longint slot0;
    longint first_end;
    longint abort_c0;
    int     first_id;
    int     aborts;
    int     discards;
    int     drops;
    int     cell_a [$];
    int     cell_c [$];
    logic [31:0] data;

    slot0     = u_model.align_cycle + 20;
    abort_c0  = slot0 + 16*(split_slot + 2);
    first_end = slot0 + 16*(split_slot - 2) - 4;
    first_id  = u_partner.next_id;
    aborts    = u_model.stat_aborts;
    discards  = u_model.stat_discards;
    reg_read(A_DROPS, data);
    drops     = int'(data[15:0]);
    check(u_model.slots_started == 0, "the split slot is not counted from the first slot");

    for (int c = 0; c < 4; c++) begin
      u_partner.push_cell(4, make_tag(2, 3, c == 0, c == 3), first_end - 15);
    end
    for (int c = 0; c < 4; c++) begin
      u_partner.push_cell(0, make_tag(1, 1, c % 2 == 0, c % 2 == 1), first_end + 1);
    end
    drain(3000);
    settle_and_check("abort with a first cell behind");
    sent_on(0, first_id, cell_a);
    sent_on(4, first_id, cell_c);
    check(cell_a.size() == 4 && cell_c.size() == 4, "inputs 0 and 4 did not send four cells each");
    if (cell_a.size() == 4 && cell_c.size() == 4) begin

      // Stimulus as planned
      expect_soc(cell_c[0], first_end - 15, "C-first");
      expect_soc(cell_a[0], first_end + 1, "A-first");

      // C on every slot, A-first in the split slot, B two slots after the abort
      for (int c = 0; c < 4; c++) begin
        expect_delivery(cell_c[c], slot0 + 16*(split_slot - 1 + c) + 14, $sformatf("cell %0d of C", c));
      end
      expect_delivery(cell_a[0], slot0 + 16*split_slot + 14, "A-first");
      expect_discard(cell_a[1], "A-cont");
      expect_delivery(cell_a[2], abort_c0 + 32 + 14, "B-first");
      expect_delivery(cell_a[3], abort_c0 + 48 + 14, "B-cont");
      check(u_model.stat_aborts - aborts == 1 && u_model.stat_discards - discards == 1,
            $sformatf("%0d aborts and %0d discards, expected one each",
                      u_model.stat_aborts - aborts, u_model.stat_discards - discards));

      // A-cont is read to cycle 16 of the abort slot, so its credit comes later
      check(credits_between(0, abort_c0 - 7, abort_c0 + 16) == 0,
            "credit of input 0 before the end of the slot that dispatched A-cont");
      check(credits_between(0, abort_c0 + 17, abort_c0 + 32 + 25) == 2,
            $sformatf("%0d credits of input 0 for A-cont and B-first, expected 2",
                      credits_between(0, abort_c0 + 17, abort_c0 + 32 + 25)));
    end
    reg_expect(A_ERR, 32'h0000_1FFF, 32'(1 << E_TIMEOUT), "ERR after the abort with a first cell behind");
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'(drops), "DROPS after the abort with a first cell behind");
    clear_errors();
  endtask

  // A's last cell arrives before A times out, so A is closed at the ingress
  // and B is open there at the abort, with B-cont on the link.
  task automatic abort_after_ingress_close();
    longint slot_c0;
    int     first_id;
    int     aborts;
    int     discards;
    int     drops;
    int     cell_a [$];
    logic [31:0] data;

    reg_write(A_LOCK, 32'd1);
    reg_read(A_DROPS, data);
    drops    = int'(data[15:0]);
    aborts   = u_model.stat_aborts;
    discards = u_model.stat_discards;
    first_id = u_partner.next_id;
    slot_c0  = u_model.cur_c0 + 16*5;

    // A-first in slot N, A-cont ends in cycle 6 of slot N, B back to back
    u_partner.push_cell(0, make_tag(5, 1, 1'b1, 1'b0), slot_c0 - 35);
    u_partner.push_cell(0, make_tag(5, 1, 1'b0, 1'b1), slot_c0 - 9);
    u_partner.push_cell(0, make_tag(9, 1, 1'b1, 1'b0), slot_c0 - 9);
    u_partner.push_cell(0, make_tag(9, 1, 1'b0, 1'b1), slot_c0 - 9);
    drain(3000);
    settle_and_check("abort after the ingress closed");
    sent_on(0, first_id, cell_a);
    check(cell_a.size() == 4, "input 0 did not send four cells");
    if (cell_a.size() == 4) begin
      expect_soc(cell_a[0], slot_c0 - 35, "A-first");
      expect_soc(cell_a[1], slot_c0 - 9, "A-cont");
      expect_soc(cell_a[3], slot_c0 + 23, "B-cont");
      expect_delivery(cell_a[0], slot_c0 + 14, "A-first");
      expect_discard(cell_a[1], "A-cont");
      expect_delivery(cell_a[2], slot_c0 + 48 + 14, "B-first");
      expect_delivery(cell_a[3], slot_c0 + 64 + 14, "B-cont");
      check(u_model.last_abort[0] == slot_c0 + 16 + 13, "A did not time out in the decision of slot N+1");
      check(u_model.stat_aborts - aborts == 1 && u_model.stat_discards - discards == 1,
            $sformatf("%0d aborts and %0d discards, expected one each",
                      u_model.stat_aborts - aborts, u_model.stat_discards - discards));
    end
    reg_expect(A_ERR, 32'h0000_1FFF, 32'(1 << E_TIMEOUT), "ERR after the abort with B open");
    reg_expect(A_DROPS, 32'h0000_FFFF, 32'(drops), "DROPS after the abort with B open");
    clear_errors();
  endtask

  // ==========================================================================
  // Run: lock timeout against a late continuation
  // ==========================================================================

  task automatic run_timeout();
    longint abort_at;
    int     limit;
    int     discards;
    limit = 8;
    watchdog = 32000;

    // Aborts with a later packet behind, on an identity table
    bring_up(PATTERN_IDENTITY);
    write_entry(6, 64'hE4E4_E4E4_E4E4_E1E4);
    reg_write(A_LOCK, 32'd2);
    start_dispatch(1'b1, 3);
    abort_with_first_behind(6);
    abort_after_ingress_close();

    // Random table from the next wrap on
    fill_table(256, PATTERN_RANDOM);
    while (u_model.slot_phase() != 4) begin
      tick(1);
    end
    reg_write(A_CTRL, 32'h0000_0101);
    while (u_model.stat_swaps < 2) begin
      tick(1);
    end
    reg_write(A_LOCK, 32'(limit));
    discards = u_model.stat_discards;

    // Resumed one slot before the timeout: the packet completes
    for (int c = 0; c < 3; c++) begin
      u_partner.push_cell(5, random_tag(12, 2, c == 0, 1'b0), cycle + 8);
    end
    while (!u_partner.port_idle(5) || u_model.held[5] != 0) begin
      tick(1);
    end
    abort_at = u_model.prog_confirm[5] + 16*limit;
    check(u_model.prog[5], "packet of input 5 not in progress");
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b0), abort_at - 45);
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b1), abort_at - 29);
    drain(3000);
    settle_and_check("resume before the timeout");
    check(!u_model.err[E_TIMEOUT], "packet resumed in time was aborted");

    // Resumed around the timeout: one queued, one in flight, one late
    for (int c = 0; c < 3; c++) begin
      u_partner.push_cell(5, random_tag(12, 2, c == 0, 1'b0), cycle + 8);
    end
    while (!u_partner.port_idle(5) || u_model.held[5] != 0) begin
      tick(1);
    end
    abort_at = u_model.prog_confirm[5] + 16*limit;
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b0), abort_at - 20);
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b0), abort_at - 4);
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b1), abort_at + 12);
    u_partner.push_cell(5, random_tag(12, 2, 1'b1, 1'b1), abort_at + 28);
    drain(3000);
    settle_and_check("resume around the timeout");
    check(u_model.err[E_TIMEOUT] && u_model.err[E_ORPHAN], "timeout or ORPHAN not reached");
    check(u_model.stat_discards - discards == 1,
          $sformatf("%0d queued continuations discarded, expected 1", u_model.stat_discards - discards));
    check(delivered.exists(u_partner.next_id - 1), "first cell after the timeout was not delivered");
    clear_errors();

    // Resumed just before the timeout: the continuation waits at the head
    // when the packet is aborted, the next one is in flight
    for (int c = 0; c < 2; c++) begin
      u_partner.push_cell(5, random_tag(12, 2, c == 0, 1'b0), cycle + 8);
    end
    while (!u_partner.port_idle(5) || u_model.held[5] != 0) begin
      tick(1);
    end
    abort_at = u_model.prog_confirm[5] + 16*limit;
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b0), abort_at - 27);
    u_partner.push_cell(5, random_tag(12, 2, 1'b0, 1'b1), abort_at - 27);
    u_partner.push_cell(5, random_tag(12, 2, 1'b1, 1'b1), abort_at + 5);
    drain(3000);
    settle_and_check("continuation at the head at the timeout");
    check(u_model.stat_discards - discards == 2,
          $sformatf("%0d queued continuations discarded, expected 2", u_model.stat_discards - discards));
    check(delivered.exists(u_partner.next_id - 1), "first cell after the second timeout was not delivered");
    clear_errors();

    // The same on every input and output
    timeout_every_port(limit, 3);

    // Lock limits of one and two slots
    short_limit_packets(1, 1'b0);
    short_limit_packets(2, 1'b1);

    // Lock limit above 127 slots
    long_limit_timeout(200, 6);
    finish_run();
  endtask

  // ==========================================================================
  // Run: register reads right behind their writes
  // ==========================================================================

  // The read's address phase falls in the write's data phase, so the read
  // sees the write only if the field takes it at the end of that phase.
  task automatic write_then_read(logic [11:0] write_addr, logic [31:0] wdata, logic [11:0] read_addr,
                                 logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    logic        resp;
    u_ahb.transfer_pair(write_addr, 1'b1, wdata, read_addr, 1'b0, 32'h0, data, resp);
    check(!resp, $sformatf("%s read right behind the write got an ERROR response", name));
    check(u_ahb.wait_states == 1,
          $sformatf("%s read right behind the write took %0d wait states, expected 1", name, u_ahb.wait_states));
    check((data & mask) == (value & mask),
          $sformatf("%s read right behind the write gives 0x%08h, expected 0x%08h under mask 0x%08h",
                    name, data, value, mask));
  endtask

  // Swap request from reset, read in the write's data phase or one cycle later
  task automatic swap_request_read(logic [11:0] read_addr, logic next_cycle);
    string       name;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    core_reset(16);
    tick(2);
    wait_ports_up();
    name  = (read_addr == A_CTRL) ? "CTRL" : "STATUS";
    mask  = (read_addr == A_CTRL) ? 32'hFFFF_FFFF : 32'h0000_FF07;
    value = (read_addr == A_CTRL) ? 32'h0000_0100 : 32'h0000_0002;
    if (next_cycle) begin
      reg_write(A_CTRL, 32'h0000_0100);
      reg_read(read_addr, data);
      check((data & mask) == value,
            $sformatf("%s read one cycle after the swap request gives 0x%08h, expected 0x%08h",
                      name, data, value));
    end else begin
      write_then_read(A_CTRL, 32'h0000_0100, read_addr, mask, value, {name, " with a swap request"});
    end
  endtask

  task automatic run_ahb_swap_read();
    logic [31:0] data;
    watchdog = 8000;

    // Swap request seen by the next read
    swap_request_read(A_CTRL, 1'b0);
    swap_request_read(A_STATUS, 1'b0);
    swap_request_read(A_CTRL, 1'b1);
    swap_request_read(A_STATUS, 1'b1);

    // Request kept by a write of 0, enable read behind its write
    write_then_read(A_CTRL, 32'h0, A_CTRL, 32'hFFFF_FFFF, 32'h0000_0100, "CTRL after writing 0 to the swap bit");
    fill_table(4, PATTERN_RANDOM);
    write_then_read(A_CTRL, 32'h0000_0001, A_CTRL, 32'hFFFF_FFFF, 32'h0000_0101, "CTRL with enable set");
    write_then_read(A_CTRL, 32'h0000_0001, A_STATUS, 32'h0000_FF06, 32'h0000_0002,
                    "STATUS with enable set");

    // Swap in the first slot, which has index 0
    start_dispatch(1'b0, 0);
    reg_expect(A_STATUS, 32'h0000_FF06, 32'h0000_0002, "STATUS after sos");
    while (u_model.stat_swaps == 0) begin
      tick(1);
    end
    check(u_model.cur_index == 0, $sformatf("model swapped in the slot with index %0d", u_model.cur_index));
    while (u_model.slot_phase() != 4) begin
      tick(1);
    end
    reg_expect(A_STATUS, 32'h0000_FF07, 32'h0000_0105, "STATUS in the slot with index 0");
    reg_expect(A_CTRL, 32'hFFFF_FFFF, 32'h0000_0001, "CTRL in the slot with index 0");

    // Enable cleared behind its write
    while (u_model.slot_phase() < 2 || u_model.slot_phase() > 5) begin
      tick(1);
    end
    write_then_read(A_CTRL, 32'h0, A_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with enable cleared");
    while (u_model.aligned) begin
      tick(1);
    end
    reg_expect(A_STATUS, 32'h0000_0007, 32'h0000_0004, "STATUS after dispatch stopped");

    // LOCK and IRQ_EN
    write_then_read(A_LOCK, 32'h0000_005A, A_LOCK, 32'h0000_00FF, 32'h0000_005A, "LOCK");
    write_then_read(A_LOCK, 32'd32, A_LOCK, 32'h0000_00FF, 32'd32, "LOCK restored");
    write_then_read(A_IRQ_EN, 32'h0000_1555, A_IRQ_EN, 32'h0000_1FFF, 32'h0000_1555, "IRQ_EN");
    write_then_read(A_IRQ_EN, 32'h0, A_IRQ_EN, 32'h0000_1FFF, 32'h0, "IRQ_EN cleared");

    // ERR and DROPS with AHB and TRUNC set
    bad_access(12'h02C, 1'b0, 3'd2);
    u_partner.push_short(3, random_tag(5, 1, 1'b1, 1'b1), 7, cycle, 1'b0);
    while (!u_partner.all_idle()) begin
      tick(1);
    end
    settle_and_check("AHB and TRUNC errors");
    check(u_model.err == 13'((1 << E_AHB) | (1 << E_TRUNC)) && u_model.drops == 1,
          "the AHB and TRUNC errors were not both reached");
    write_then_read(A_ERR, 32'h0, A_ERR, 32'h0000_1FFF, 32'((1 << E_AHB) | (1 << E_TRUNC)), "ERR after writing 0");
    write_then_read(A_ERR, 32'(1 << E_AHB), A_ERR, 32'h0000_1FFF, 32'(1 << E_TRUNC), "ERR with AHB cleared");
    write_then_read(A_DROPS, 32'h0, A_DROPS, 32'h0000_FFFF, 32'h0, "DROPS");
    write_then_read(A_ERR, 32'(1 << E_TRUNC), A_ERR, 32'h0000_1FFF, 32'h0, "ERR with TRUNC cleared");
    finish_run();
  endtask

  // ==========================================================================
  // Run: ERROR responses across the fall of reset
  // ==========================================================================

  function automatic string trace_text(longint address_cycle);
    string text;
    text = "";
    foreach (u_ahb.response_trace[k]) begin
      text = {text, $sformatf(" %0d:hreadyout %0b hresp %0b", address_cycle + k + 1,
                              u_ahb.response_trace[k][1], u_ahb.response_trace[k][0])};
    end
    return text;
  endfunction

  // OKAY in every cycle of the data phase, or the whole two-cycle ERROR
  // response when error_allowed is set
  function automatic void check_response(longint address_cycle, logic error_allowed, string name);
    logic okay;
    logic whole_error;
    int   last;
    last = u_ahb.response_trace.size() - 1;
    okay = u_ahb.response_trace[last] == 2'b10;
    for (int k = 0; k < last; k++) begin
      if (u_ahb.response_trace[k][0]) begin
        okay = 1'b0;
      end
    end
    whole_error = last == 1 && u_ahb.response_trace[0] == 2'b01 && u_ahb.response_trace[1] == 2'b11;
    check(okay || (error_allowed && whole_error),
          $sformatf("%s: response%s", name, trace_text(address_cycle)));
  endfunction

  // The core runs a few slots of traffic on a short table before each
  // reset, which then falls with cells in the network and on the egress.
  task automatic traffic_before_reset(int shift);
    int dispatched;
    tick(2);
    wait_ports_up();
    fill_table(16, PATTERN_RANDOM);
    start_dispatch(1'b1, shift % 4);
    dispatched = u_model.stat_dispatched;
    full_rate_burst(3, shift);
    while (u_model.stat_dispatched - dispatched < 2*PORTS || !u_partner.all_idle()) begin
      tick(1);
    end
    while (u_model.slot_phase() != 6) begin
      tick(1);
    end
    check(u_model.slots_started < 16, "the short table ran out before the reset");
  endtask

  // The address phase is in the current cycle and rst_n falls lead cycles
  // later. The bench releases reset 16 cycles after the fall, so a transfer
  // that waits for the end of reset runs into the master's time limit.
  task automatic transfer_at_reset(logic [11:0] addr, int lead, logic error_allowed, string name);
    longint      address_cycle;
    longint      fall;
    logic [31:0] data;
    logic        resp;
    address_cycle = cycle;
    fall          = cycle + lead;
    fork
      u_ahb.transfer(addr, 1'b0, 3'd2, 32'h0, data, resp);
      begin
        tick(lead);
        rst_n = 1'b0;
      end
    join
    check(cycle <= fall + 16, $sformatf("%s: transfer still open when reset ends", name));
    check(u_model.reset_fall == fall, $sformatf("%s: reset fell in cycle %0d, planned for %0d",
                                                name, u_model.reset_fall, fall));
    check_response(address_cycle, error_allowed, name);
    $display("%s: address phase %0d, rst_n low from %0d,%s", name, address_cycle, fall,
             trace_text(address_cycle));

    // Register read in the first cycle after reset
    wait_until(fall + 16);
    rst_n = 1'b1;
    release_cycle = cycle;
    reg_expect(A_ERR, 32'h0000_1FFF, 32'h0, {"ERR in the first cycle after ", name});
  endtask

  task automatic run_ahb_reset_error();
    watchdog = 6000;
    core_reset(16);

    // Invalid read with rst_n low in its address phase
    traffic_before_reset(0);
    transfer_at_reset(12'h02C, 0, 1'b1, "invalid read in the first reset cycle");

    // Invalid read with rst_n low in its first ERROR cycle
    traffic_before_reset(1);
    transfer_at_reset(12'h02C, 1, 1'b1, "invalid read one cycle before reset");

    // Valid read with rst_n low in its address phase
    traffic_before_reset(2);
    transfer_at_reset(A_CTRL, 0, 1'b0, "CTRL read in the first reset cycle");

    tick(2);
    wait_ports_up();
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n        = 1'b0;
    sos_pulse    = 1'b0;
    periodic_on  = 1'b0;
    bench_errors = 0;
    bench_prints = 0;
    watchdog     = 1000;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("run %s seed %0d period %.3f ns", test, seed, period_ns);
    case (test)
      "workload":        run_workload();
      "contention":      run_contention();
      "packets":         run_packets();
      "errors":          run_errors();
      "credits":         run_credits();
      "ahb":             run_ahb();
      "reset":           run_reset();
      "sos_phase":       run_enable();
      "starvation":      run_starvation();
      "timeout":         run_timeout();
      "ahb_swap_read":   run_ahb_swap_read();
      "ahb_reset_error": run_ahb_reset_error();
      default: begin
        $display("ERROR unknown run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
