// ============================================================================
// sf_schedule.sv  Slot counter, sos alignment and schedule tables
// ============================================================================

module sf_schedule (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Plane and control
  input  logic              sos,
  input  logic              enable,
  input  logic              swap_set,
  input  logic              decision_tick,

  // Slices
  output logic              slot_start,
  output logic [3:0]        slot_index,
  output logic [63:0]       sched,

  // Queue controls
  output logic              slot_tick,
  output logic              slot_live,

  // Status and errors
  output logic              aligned,
  output logic              swap_pending,
  output logic              live_table,
  output logic [7:0]        slot_count,
  output logic [4:0]        loop_cycles,
  output logic              sos_error,
  output logic              perm_error,

  // Shadow table window
  input  logic              table_ce,
  input  logic              table_we,
  input  logic [7:0]        table_addr,
  input  logic [63:0]       table_wdata,
  output logic [63:0]       table_rdata
);

  logic        reset;
  logic        sos_seen;
  logic [3:0]  slot_cycle;
  logic        start_next;
  logic        swap_now;
  logic        loop_armed;
  logic [4:0]  loop_timer;
  logic        shadow_read;
  logic [63:0] checked_word;
  logic        sched_clk;
  logic        word_bad;

  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    sos_seen <= sos;
  end

  // ---------------------------------------------------------------------------
  // Slot counter and alignment
  // ---------------------------------------------------------------------------

  // Loading 14 puts cycle 0 of the first slot four cycles after sos at the pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_cycle <= 4'd0;
      aligned    <= 1'b0;
      start_next <= 1'b0;
    end else begin
      if (~aligned & enable & sos_seen) begin
        slot_cycle <= 4'd14;
        aligned    <= 1'b1;
      end else begin
        slot_cycle <= slot_cycle + 4'd1;
      end

      if (aligned & (slot_cycle == 4'd13)) begin
        start_next <= enable;
        aligned    <= enable;
      end
    end
  end

  assign swap_now = aligned & enable & swap_pending & (slot_cycle == 4'd13) & (slot_count == 8'd0);

  // ---------------------------------------------------------------------------
  // Slot start, index and queue-control tick
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
      slot_live  <= 1'b0;
      slot_tick  <= 1'b0;
      slot_count <= 8'd0;
      slot_index <= 4'd0;
    end else begin
      slot_start <= start_next & (slot_cycle == 4'd15);
      slot_tick  <= aligned & (slot_cycle == 4'd10);

      if (slot_cycle == 4'd15) begin
        slot_live <= start_next;
      end

      if (start_next & (slot_cycle == 4'd15)) begin
        slot_index <= slot_count[3:0];
        slot_count <= slot_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Live and shadow tables
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      live_table   <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (swap_now) begin
        live_table <= ~live_table;
      end
      swap_pending <= (swap_pending & ~swap_now) | swap_set;
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (live_table == t[0]) begin
        ram_ce[t]    = start_next & (slot_cycle == 4'd14);
        ram_we[t]    = 1'b0;
        ram_addr[t]  = slot_count;
      end else begin
        ram_ce[t]    = table_ce;
        ram_we[t]    = table_we;
        ram_addr[t]  = table_addr;
      end
    end
  end

  sf_sram_256x64 u_table0 (
    .clk     (clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_addr[0]),
    .wd_in   (table_wdata),
    .rd_out  (ram_rdata[0])
  );

  sf_sram_256x64 u_table1 (
    .clk     (clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_addr[1]),
    .wd_in   (table_wdata),
    .rd_out  (ram_rdata[1])
  );

  always_ff @(posedge clk) begin
    shadow_read <= ~live_table;
  end

  assign table_rdata = shadow_read ? ram_rdata[1] : ram_rdata[0];

  // ---------------------------------------------------------------------------
  // Permutation check
  // ---------------------------------------------------------------------------

  // A byte whose four selects do not cover every output is replaced by
  // identity (select i = i).
  always_comb begin
    logic [63:0] word;
    logic [3:0]  covered;

    word     = live_table ? ram_rdata[1] : ram_rdata[0];
    word_bad = 1'b0;
    for (int b = 0; b < 8; b++) begin
      covered = 4'b0000;
      for (int i = 0; i < 4; i++) begin
        covered[word[8*b+2*i +: 2]] = 1'b1;
      end
      if (&covered) begin
        checked_word[8*b +: 8] = word[8*b +: 8];
      end else begin
        checked_word[8*b +: 8] = 8'b11_10_01_00;
        word_bad               = 1'b1;
      end
    end
  end

  sf_clock_gate u_sched_gate (
    .clk       (clk),
    .enable    (start_next & (slot_cycle == 4'd15)),
    .scan_en   (scan_en),
    .gated_clk (sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    sched <= checked_word;
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sos_error  <= 1'b0;
      perm_error <= 1'b0;
    end else begin
      sos_error  <= sos_seen & aligned & (slot_cycle != 4'd13);
      perm_error <= start_next & (slot_cycle == 4'd15) & word_bad;
    end
  end

  // ---------------------------------------------------------------------------
  // Loop measurement
  // ---------------------------------------------------------------------------

  // The timer runs from slot_start to the decision strobe of input 0, whose
  // column is next to the west end. The result counts cycle 0 and the
  // decision cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_armed  <= 1'b0;
      loop_timer  <= 5'd0;
      loop_cycles <= 5'd0;
    end else begin
      if (slot_start) begin
        loop_armed <= 1'b1;
        loop_timer <= 5'd1;
      end else if (~&loop_timer) begin
        loop_timer <= loop_timer + 5'd1;
      end

      if (decision_tick & loop_armed) begin
        loop_armed  <= 1'b0;
        loop_cycles <= loop_timer + 5'd1;
      end
    end
  end

endmodule
