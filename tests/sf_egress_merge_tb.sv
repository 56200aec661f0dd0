// ============================================================================
// sf_egress_merge_tb.sv  Unit bench of the four-slice egress merge
// ============================================================================

module sf_egress_merge_tb;

  import sf_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MAX_BEATS    = 4096;
  localparam int RANDOM_BEATS = 2400;
  localparam int RESET_LENGTH = 4;
  localparam int MAX_LATENCY  = 2;
  localparam int MAX_REPORTS  = 40;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [SLICES-1:0]    out_valid;
  logic [SLICES-1:0]    out_soc;
  logic [4*SLICES-1:0]  out_src;
  logic [16*SLICES-1:0] out_data;
  logic                 egr_valid;
  logic                 egr_soc;
  logic [63:0]          egr_data;
  logic                 mismatch;

  always #0.5 clk = ~clk;

  sf_egress_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (out_valid),
    .out_soc   (out_soc),
    .out_src   (out_src),
    .out_data  (out_data),
    .egr_valid (egr_valid),
    .egr_soc   (egr_soc),
    .egr_data  (egr_data),
    .mismatch  (mismatch)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  // +fault=src expects a beat to pass when only the source disagrees, the
  // outcome of a merge that compares valid and first beat alone.
  string       fault_name = "";
  logic        fault_src;
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int cycle         = -1;
  int errors        = 0;
  int checks        = 0;
  int passed_beats  = 0;
  int flagged_beats = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Beat program
  // ==========================================================================

  // Entry c is driven in cycle c. Beats marked loose are in flight when a
  // reset starts, so their outcome is not checked.
  int          beat_count = 0;
  logic        beat_reset [MAX_BEATS];
  logic        beat_loose [MAX_BEATS];
  logic [3:0]  beat_valid [MAX_BEATS];
  logic [3:0]  beat_soc   [MAX_BEATS];
  logic [15:0] beat_src   [MAX_BEATS];
  logic [63:0] beat_data  [MAX_BEATS];
  int          first_pass = 0;
  int          first_flag = 0;

  function automatic int add_beat(logic [3:0] valid, logic [3:0] soc, logic [15:0] source);
    int c = beat_count;
    beat_count++;
    beat_reset[c] = 1'b0;
    beat_loose[c] = 1'b0;
    beat_valid[c] = valid;
    beat_soc[c]   = soc;
    beat_src[c]   = source;
    beat_data[c]  = {next_random(), next_random()};
    return c;
  endfunction

  function automatic logic [15:0] same_source(int source);
    return {4{4'(source)}};
  endfunction

  function automatic void add_cell(int source);
    for (int b = 0; b < BEATS; b++)
      void'(add_beat(4'hF, (b == 0) ? 4'hF : 4'h0, same_source(source)));
  endfunction

  function automatic void add_idle(int length);
    for (int i = 0; i < length; i++)
      void'(add_beat(4'h0, 4'h0, same_source(int'(next_random() % 16))));
  endfunction

  // A cell keeps coming during reset, one beat of it disagreeing, and none
  // of it may pass or raise the flag. The unit may register rst_n once more
  // as the last reset stage, so the beat in the cycle after the pin rises is
  // not checked.
  function automatic void add_reset(int length);
    int c;
    for (int i = 1; i < MAX_LATENCY && beat_count - i >= 0; i++)
      beat_loose[beat_count - i] = 1'b1;
    for (int i = 0; i < length; i++) begin
      c = add_beat(4'hF, (i == 0) ? 4'hF : 4'h0, (i == 2) ? {4'd5, 4'd7, 4'd5, 4'd5} : same_source(5));
      beat_reset[c] = 1'b1;
    end
    c = add_beat(4'hF, 4'h0, same_source(5));
    beat_loose[c] = 1'b1;
  endfunction

  function automatic bit beat_agrees(int c);
    logic [3:0] source = beat_src[c][3:0];
    bit         agree;
    agree = (beat_valid[c] == 4'h0 || beat_valid[c] == 4'hF);
    agree = agree && (beat_soc[c] == 4'h0 || beat_soc[c] == 4'hF);
    if (!fault_src)
      agree = agree && (beat_src[c] == {4{source}});
    return agree;
  endfunction

  function automatic void build_program();
    int         c;
    int         beat;
    int         source;
    int         slice;
    logic [3:0] bit_mask;

    // Reset
    for (int i = 0; i < 6; i++) begin
      c = add_beat(4'h0, 4'h0, 16'h0000);
      beat_reset[c] = 1'b1;
    end
    add_idle(3);

    // Four pieces that agree
    first_pass = beat_count;
    add_cell(2);
    add_idle(2);

    // Slice 2 carries input 7 while slices 0, 1 and 3 carry input 2
    first_flag = beat_count;
    for (int b = 0; b < BEATS; b++)
      void'(add_beat(4'hF, (b == 0) ? 4'hF : 4'h0, {4'd2, 4'd7, 4'd2, 4'd2}));
    add_cell(9);

    // Valid missing in slice 3 on beat 6
    add_cell(4);
    beat_valid[beat_count - 10] = 4'b0111;

    // First beat missing in slice 1, then a stray first beat in slice 0
    add_cell(11);
    beat_soc[beat_count - 16] = 4'b1101;
    beat_soc[beat_count - 5]  = 4'b0001;

    // Valid in one slice only
    add_idle(1);
    void'(add_beat(4'b0100, 4'b0100, same_source(3)));
    add_idle(2);
    add_cell(15);

    // Random cells with one field of one slice corrupted now and then
    beat   = BEATS;
    source = 0;
    for (int i = 0; i < RANDOM_BEATS; i++) begin
      if (i == RANDOM_BEATS / 2) begin
        add_reset(RESET_LENGTH);
        beat = 0;
      end else if (beat == BEATS && next_random() % 4 == 0) begin
        add_idle(int'(next_random() % 3) + 1);
      end
      if (beat == BEATS)
        beat = 0;
      if (beat == 0)
        source = int'(next_random() % 16);
      c = add_beat(4'hF, (beat == 0) ? 4'hF : 4'h0, same_source(source));
      beat++;

      if (next_random() % 8 == 0 && i != RANDOM_BEATS / 2) begin
        slice    = int'(next_random() % 4);
        bit_mask = 4'b0001 << slice;
        case (next_random() % 3)
          0: beat_valid[c] ^= bit_mask;
          1: beat_soc[c] ^= bit_mask;
          default: beat_src[c][4*slice +: 4] ^= 4'(next_random() % 15 + 1);
        endcase
      end
    end
    add_idle(8);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("seed=%d", random_state));
    fault_src = (fault_name == "src");
    if (random_state == 0)
      random_state = 1;
    build_program();
  end

  always @(posedge clk) begin
    logic [63:0] data;

    cycle = cycle + 1;

    if (cycle < beat_count) begin
      rst_n     <= !beat_reset[cycle];
      out_valid <= beat_valid[cycle];
      out_soc   <= beat_soc[cycle];
      out_src   <= beat_src[cycle];
      data = beat_data[cycle];
    end else begin
      rst_n     <= 1'b1;
      out_valid <= 4'h0;
      out_soc   <= 4'h0;
      out_src   <= 16'h0000;
      data = '0;
    end
    out_data <= data;
  end

  // ==========================================================================
  // Checks at the falling edge
  // ==========================================================================

  // The latency of the unit is not fixed by the specification. It is taken
  // from the first beat that passes and from the first mismatch, and every
  // later beat must keep it.
  int latency      = -1;
  int flag_latency = -1;

  function automatic void check_egress(int c);
    bit expect_valid = beat_agrees(c) && beat_valid[c] == 4'hF && !beat_reset[c];
    if (beat_loose[c])
      return;
    checks++;
    if (egr_valid !== expect_valid) begin
      report_error($sformatf("beat of cycle %0d: egr_valid %b, expected %b (valid %b soc %b src %04h)",
                             c, egr_valid, expect_valid, beat_valid[c], beat_soc[c], beat_src[c]));
    end else if (expect_valid) begin
      passed_beats++;
      if (egr_soc !== beat_soc[c][0])
        report_error($sformatf("beat of cycle %0d: egr_soc %b, expected %b", c, egr_soc, beat_soc[c][0]));
      if (egr_data !== beat_data[c])
        report_error($sformatf("beat of cycle %0d: egr_data %016h, expected %016h", c, egr_data, beat_data[c]));
    end
  endfunction

  function automatic void check_flag(int c);
    bit expect_flag = !beat_agrees(c) && !beat_reset[c];
    if (beat_loose[c])
      return;
    checks++;
    if (expect_flag)
      flagged_beats++;
    if (mismatch !== expect_flag)
      report_error($sformatf("beat of cycle %0d: mismatch %b, expected %b (valid %b soc %b src %04h)",
                             c, mismatch, expect_flag, beat_valid[c], beat_soc[c], beat_src[c]));
  endfunction

  always @(negedge clk) begin

    // Latency of egr_valid
    if (latency < 0 && cycle > first_pass && cycle <= first_pass + MAX_LATENCY) begin
      if (egr_valid === 1'b1) begin
        latency = cycle - first_pass;
        $display("INFO egress latency %0d cycles", latency);
      end else if (cycle == first_pass + MAX_LATENCY) begin
        report_error($sformatf("no egr_valid within %0d cycles of the first beat", MAX_LATENCY));
        latency = MAX_LATENCY;
      end
    end else if (latency < 0 && cycle > 6 && egr_valid !== 1'b0) begin
      report_error("egr_valid before the first beat");
    end

    // Latency of the mismatch flag
    if (flag_latency < 0 && cycle >= first_flag && cycle <= first_flag + MAX_LATENCY) begin
      if (mismatch === 1'b1) begin
        flag_latency = cycle - first_flag;
        $display("INFO mismatch latency %0d cycles", flag_latency);
      end else if (cycle == first_flag + MAX_LATENCY) begin
        report_error($sformatf("no mismatch within %0d cycles of the first disagreeing beat", MAX_LATENCY));
        flag_latency = MAX_LATENCY;
      end
    end else if (flag_latency < 0 && cycle > 6 && mismatch !== 1'b0) begin
      report_error("mismatch before the first disagreeing beat");
    end

    // Every beat once its latency is known
    if (latency >= 0 && cycle - latency >= first_pass && cycle - latency < beat_count)
      check_egress(cycle - latency);
    if (flag_latency >= 0 && cycle - flag_latency >= first_flag && cycle - flag_latency < beat_count)
      check_flag(cycle - flag_latency);
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (beat_count > 0 && cycle == beat_count + MAX_LATENCY + 2);
    $display("INFO beats %0d, checks %0d, passed %0d, flagged %0d", beat_count, checks, passed_beats, flagged_beats);
    if (passed_beats < RANDOM_BEATS / 2 || flagged_beats < 50)
      report_error("too few beats passed or flagged");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(MAX_BEATS * 2.0);
    report_error("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
