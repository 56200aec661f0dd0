// ============================================================================
// sf_scan_shift_tb.sv  Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module sf_scan_shift_tb;

  localparam int CHAINS = 21;
  localparam int MARGIN = 64;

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

  int                length   [CHAINS];
  bit                inverted [CHAINS];
  int                errors   [CHAINS];
  int                checked  [CHAINS];
  longint            first_error [CHAINS];
  bit                pattern  [CHAINS][$];
  int unsigned       lfsr     [CHAINS];
  int                cycles;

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

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversion;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("mismatch: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("mismatch: cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain]   = flops;
        inverted[chain] = inversion[0];
      end
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("mismatch: chain %0d is missing from %s", index, path);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Pattern and check
  // ==========================================================================

  // One 32-bit Galois LFSR per chain, seeded apart, so that a chain that
  // joins another one's path shows a foreign pattern.
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] = lfsr[chain] ^ 32'h8020_0003;
    end
    return out;
  endfunction

  initial begin
    int  longest;
    int  failed;
    int  total;
    int  expected_index;
    bit  expected;
    string names;

    read_table();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
      errors[chain]      = 0;
      checked[chain]     = 0;
      first_error[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;

    // Shift mode, functional inputs idle
    rst_n      = 1'b1;
    scan_en    = 1'b1;
    ing_valid  = '0;
    ing_soc    = '0;
    ing_tag    = '0;
    ing_data   = '0;
    sos        = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    // Inputs change on the falling edge, and scan_out is sampled there
    // before the next bit goes in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected_index = length[chain] == 0 ? cycle : cycle - length[chain] + 1;
        if (expected_index >= 0) begin
          expected = pattern[chain][expected_index] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
      end
    end

    // Report
    failed = 0;
    total  = 0;
    names  = "";
    $display("%5s  %-9s  %6s  %-6s  %7s  %6s  %s", "chain", "place", "flops", "output", "checked", "errors", "first error");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string place;
      place = chain < 5 ? "sf_core" : $sformatf("u_slice%0d", (chain - 5) / 4);
      $display("%5d  %-9s  %6d  %-6s  %7d  %6d  %s", chain, place, length[chain],
               inverted[chain] ? "~in" : "in", checked[chain], errors[chain],
               errors[chain] ? $sformatf("cycle %0d", first_error[chain]) : "-");
      total = total + length[chain];
      if (errors[chain] != 0 || checked[chain] < MARGIN) begin
        failed++;
        names = {names, names == "" ? "" : ", ", $sformatf("%0d", chain)};
      end
    end
    if (failed == 0) begin
      $display("shifted: %0d chains match, %0d flops, longest chain %0d flops, %0d shift cycles",
               CHAINS, total, longest, cycles);
    end
    else begin
      $display("mismatch: chain %s", names);
    end
    $finish;
  end

endmodule
