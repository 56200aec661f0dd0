// ============================================================================
// sf_four_state_tb.sv  Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module sf_four_state_tb;

  // 64 port bits, 21 chains, irq, hreadyout, hresp and one hrdata per register
  localparam int CONTROLS = 88;
  localparam int SIGNALS  = CONTROLS + 7;

  // First cycle, counted from the fall of rst_n, without a late credit pulse
  localparam int CREDIT_SETTLED = 5;

  logic              clk;
  logic              rst_n;
  logic [15:0]       ing_valid;
  logic [15:0]       ing_soc;
  logic [191:0]      ing_tag;
  logic [1023:0]     ing_data;
  logic [15:0]       ing_credit;
  logic [15:0]       ing_ready;
  logic [15:0]       egr_valid;
  logic [15:0]       egr_soc;
  logic [1023:0]     egr_data;
  logic              sos;
  logic              irq;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hresp;
  logic              scan_en;
  logic [20:0]       scan_in;
  logic [20:0]       scan_out;

  int                reset_cycles;
  int                idle_cycles;
  int                cycle;
  int                errors;
  int                checks;
  string             signal_name   [SIGNALS];
  int                unknown_count [SIGNALS];
  int                unknown_first [SIGNALS];
  int                unknown_last  [SIGNALS];
  bit                bus_idle;
  logic              ready;
  int                failed;
  int                first_failed;
  logic [31:0]       read_data;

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

  // A single slave drives its own ready, except while the bus is held idle.
  // Tying it high there keeps an unknown hreadyout from reaching the inputs.
  assign ahb_hready = bus_idle ? 1'b1 : ahb_hreadyout;

  // 1.0 GHz fabric clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_known(int signal, logic [31:0] value);
    checks++;
    if ((^value) === 1'bx) begin
      errors++;
      if (unknown_count[signal] == 0) begin
        unknown_first[signal] = cycle;
      end
      unknown_count[signal]++;
      unknown_last[signal] = cycle;
    end
  endtask

  // Control outputs, every bit alone so that the report names it
  task automatic check_controls();
    for (int port = 0; port < 16; port++) begin
      expect_known(port, 32'(ing_ready[port]));
      if (cycle >= CREDIT_SETTLED) begin
        expect_known(16 + port, 32'(ing_credit[port]));
      end
      expect_known(32 + port, 32'(egr_valid[port]));
      expect_known(48 + port, 32'(egr_soc[port]));
    end
    for (int chain = 0; chain < 21; chain++) begin
      expect_known(64 + chain, 32'(scan_out[chain]));
    end
    expect_known(85, 32'(irq));
    expect_known(86, 32'(ahb_hreadyout));
    expect_known(87, 32'(ahb_hresp));
  endtask

  task automatic name_signals();
    for (int port = 0; port < 16; port++) begin
      signal_name[port]      = $sformatf("ing_ready[%0d]", port);
      signal_name[16 + port] = $sformatf("ing_credit[%0d]", port);
      signal_name[32 + port] = $sformatf("egr_valid[%0d]", port);
      signal_name[48 + port] = $sformatf("egr_soc[%0d]", port);
    end
    for (int chain = 0; chain < 21; chain++) begin
      signal_name[64 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    signal_name[85] = "irq";
    signal_name[86] = "ahb_hreadyout";
    signal_name[87] = "ahb_hresp";
    for (int register = 0; register < 7; register++) begin
      signal_name[CONTROLS + register] = $sformatf("ahb_hrdata of 0x%03h", 4 * register);
    end
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown_count[signal] = 0;
    end
  endtask

  // One cycle, sampled at the falling edge
  task automatic bus_cycle();
    @(negedge clk);
    check_controls();
    ready     = ahb_hreadyout;
    read_data = ahb_hrdata;
    @(posedge clk);
    cycle++;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    do begin
      bus_cycle();
      waited++;
      if (waited > 16) begin
        $display("FAIL four-state: no ahb_hreadyout in 16 cycles, read of 0x%03h", ahb_haddr);
        $finish;
      end
    end while (ready !== 1'b1);
  endtask

  // ==========================================================================
  // Reset, idle cycles and register reads
  // ==========================================================================

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 48;
    end
    errors   = 0;
    checks   = 0;
    bus_idle = 1'b1;
    name_signals();

    // Idle values, reset from the first cycle
    rst_n      = 1'b0;
    ing_valid  = '0;
    ing_soc    = '0;
    ing_tag    = '0;
    ing_data   = '0;
    sos        = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    for (cycle = 0; cycle < reset_cycles; cycle++) begin
      @(posedge clk);
    end
    #0.1 rst_n = 1'b1;

    // Outputs are sampled in the middle of every cycle from the first one
    // with rst_n high at the pin. A credit pulse pending before reset may
    // still reach the pins four cycles after rst_n falls, so ing_credit is
    // judged from CREDIT_SETTLED on.
    for (int step = 0; step < idle_cycles; step++) begin
      bus_cycle();
    end

    // Reads of every register, with hrdata judged where each data phase ends
    bus_idle = 1'b0;
    // CTRL, LOCK, STATUS, ERR, IRQ_EN, LOOP and DROPS lie at 0x000 to 0x018
    for (int address = 0; address <= 12'h018; address += 4) begin
      #0.1;
      ahb_hsel   = 1'b1;
      ahb_haddr  = 12'(address);
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      wait_ready();
      #0.1;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      wait_ready();
      expect_known(CONTROLS + address / 4, read_data);
    end

    // Report, cycles counted from the first with rst_n low
    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] != 0) begin
        $display("unknown  %-22s  %4d samples, cycles %0d to %0d", signal_name[signal],
                 unknown_count[signal], unknown_first[signal], unknown_last[signal]);
        if (failed == 0) begin
          first_failed = signal;
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS four-state: %0d control outputs and 7 register reads known over %0d cycles after reset",
               CONTROLS, cycle - reset_cycles);
    end
    else begin
      $display("FAIL four-state: %0d outputs unknown after reset, first %s (%0d of %0d samples)",
               failed, signal_name[first_failed], errors, checks);
    end
    $finish;
  end

endmodule
