// ============================================================================
// sf_slice.sv  Bit-slice partition: cell buffers and network
// ============================================================================

module sf_slice
  import sf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // North edge, per input
  input  logic [PORTS-1:0]             wr_valid,
  input  logic [PORTS-1:0]             wr_first,
  input  logic [PORTS*BUF_BITS-1:0]    wr_buf,
  input  logic [PORTS*16-1:0]          wr_data,
  input  logic [PORTS-1:0]             dsp_valid,
  input  logic [PORTS*BUF_BITS-1:0]    dsp_buf,
  input  logic [PORTS*TAG_BITS-1:0]    dsp_tag,
  output logic [PORTS-1:0]             ack,
  input  logic [PORTS-1:0]             ack_ok,

  // South edge, per output
  output logic [PORTS-1:0]             out_valid,
  output logic [PORTS-1:0]             out_soc,
  output logic [PORTS*4-1:0]           out_src,
  output logic [PORTS*16-1:0]          out_data,

  // West edge
  input  logic                         slot_start,
  input  logic [3:0]                   slot_index,
  input  logic [63:0]                  sched,
  input  logic [7:0]                   lock_limit,
  output logic                         lock_expired,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                   scan_out
);

  // Last stage of the reset pipeline
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                  wr_valid_q;
  logic [PORTS-1:0]                  wr_first_q;
  logic [PORTS-1:0][BUF_BITS-1:0]    wr_buf_q;
  logic [PORTS-1:0][15:0]            wr_data_q;
  logic [PORTS-1:0]                  ack_ok_q;
  logic [7:0]                        lock_limit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= '0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_first_q <= wr_first;
    wr_buf_q <= wr_buf;
    wr_data_q <= wr_data;
    ack_ok_q <= ack_ok;
    lock_limit_q <= lock_limit;
  end

  // Dispatch capture per quarter, held until the next slot start
  logic [PORTS-1:0]                  dsp_valid_q;
  logic [PORTS-1:0][BUF_BITS-1:0]    dsp_buf_q;
  logic [PORTS-1:0][TAG_BITS-1:0]    dsp_tag_q;
  logic [7:0][7:0]                   sched_q;
  logic [3:0][3:0]                   slot_index_q;

  for (genvar q = 0; q < 4; q++) begin : g_capture

    logic [3:0]                 valid_q;
    logic [3:0][BUF_BITS-1:0]   buf_q;
    logic [3:0][TAG_BITS-1:0]   tag_q;
    logic [1:0][7:0]            sched_byte_q;
    logic [3:0]                 index_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q <= '0;
      end else if (slot_start) begin
        valid_q <= dsp_valid[4*q +: 4];
      end
    end

    // Loaded during reset too, so that no unknown value reaches the network
    // before the first slot
    always_ff @(posedge clk) begin
      if (slot_start || !reset_n) begin
        buf_q <= dsp_buf[BUF_BITS*4*q +: BUF_BITS*4];
        tag_q <= dsp_tag[TAG_BITS*4*q +: TAG_BITS*4];
        sched_byte_q <= {sched[8*(4 + q) +: 8], sched[8*q +: 8]};
        index_q <= slot_index;
      end
    end

    assign dsp_valid_q[4*q +: 4] = valid_q;
    assign dsp_buf_q[4*q +: 4] = buf_q;
    assign dsp_tag_q[4*q +: 4] = tag_q;
    assign sched_q[q] = sched_byte_q[0];
    assign sched_q[4 + q] = sched_byte_q[1];
    assign slot_index_q[q] = index_q;

  end

  // --------------------------------------------------------------------------
  // Slot timing, one copy per quarter
  // --------------------------------------------------------------------------

  // Quarter q serves SRAMs 2q and 2q+1 and the switch elements numbered q, so
  // no strobe register has to drive the whole band. slot_start reaches every
  // copy without a pipeline station, because an SRAM read can fall in cycle 1.
  logic [3:0]      read_window;
  logic [3:0][1:0] read_word;
  logic [3:0]      serial_load;
  logic [3:0][1:0] beat_lane;
  logic [3:0]      select_load_spread;
  logic [3:0]      select_load_route;
  logic [3:0]      select_load_output;
  logic [3:0]      lock_update;
  logic [3:0]      beat_run;
  logic [3:0]      beat_first;

  for (genvar q = 0; q < 4; q++) begin : g_timer

    sf_slot_timer u_timer (
      .clk                (clk),
      .rst_n              (reset_n),
      .slot_start         (slot_start),
      .read_window        (read_window[q]),
      .read_word          (read_word[q]),
      .serial_load        (serial_load[q]),
      .beat_lane          (beat_lane[q]),
      .select_load_spread (select_load_spread[q]),
      .select_load_route  (select_load_route[q]),
      .select_load_output (select_load_output[q]),
      .lock_update        (lock_update[q]),
      .beat_run           (beat_run[q]),
      .beat_first         (beat_first[q])
    );

  end

  // --------------------------------------------------------------------------
  // Cell stores, SRAM j serves inputs 2j and 2j+1
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][15:0] beat_data;

  for (genvar j = 0; j < PORTS / 2; j++) begin : g_store

    sf_cell_store u_store (
      .clk         (clk),
      .rst_n       (reset_n),
      .wr_valid    (wr_valid_q[2*j +: 2]),
      .wr_first    (wr_first_q[2*j +: 2]),
      .wr_buf      (wr_buf_q[2*j +: 2]),
      .wr_data     (wr_data_q[2*j +: 2]),
      .dsp_valid   (dsp_valid_q[2*j +: 2]),
      .dsp_buf     (dsp_buf_q[2*j +: 2]),
      .read_window (read_window[j / 2]),
      .read_word   (read_word[j / 2]),
      .serial_load (serial_load[j / 2]),
      .beat_lane   (beat_lane[j / 2]),
      .beat_data   (beat_data[2*j +: 2])
    );

  end

  // --------------------------------------------------------------------------
  // Network
  // --------------------------------------------------------------------------

  sf_network u_network (
    .clk                (clk),
    .rst_n              (reset_n),
    .dsp_valid          (dsp_valid_q),
    .dsp_tag            (dsp_tag_q),
    .sched              (sched_q),
    .slot_index         (slot_index_q),
    .select_load_spread (select_load_spread),
    .select_load_route  (select_load_route),
    .select_load_output (select_load_output),
    .beat_run           (beat_run),
    .beat_first         (beat_first),
    .lock_update        (lock_update),
    .lock_limit         (lock_limit_q),
    .ack_ok             (ack_ok_q),
    .beat_data          (beat_data),
    .ack                (ack),
    .out_valid          (out_valid),
    .out_soc            (out_soc),
    .out_src            (out_src),
    .out_data           (out_data),
    .lock_expired       (lock_expired)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

endmodule
