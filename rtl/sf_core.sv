// ============================================================================
// sf_core.sv  Top of the 16-port self-routing cell switch core
// ============================================================================

module sf_core
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Ingress links
  input  logic [PORTS-1:0]       ing_valid,
  input  logic [PORTS-1:0]       ing_soc,
  input  logic [12*PORTS-1:0]    ing_tag,
  input  logic [64*PORTS-1:0]    ing_data,
  output logic [PORTS-1:0]       ing_credit,
  output logic [PORTS-1:0]       ing_ready,

  // Egress links
  output logic [PORTS-1:0]       egr_valid,
  output logic [PORTS-1:0]       egr_soc,
  output logic [64*PORTS-1:0]    egr_data,

  // Plane control
  input  logic                   sos,
  output logic                   irq,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]            scan_out
);

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  logic                                ahb_rst_n;
  logic                                block_rst_n;

  logic [PORTS-1:0]                    wr_valid;
  logic [PORTS-1:0]                    wr_first;
  logic [BUF_BITS*PORTS-1:0]           wr_buf;
  logic [64*PORTS-1:0]                 wr_data;
  logic [SLICES-1:0][16*PORTS-1:0]     slice_wr_data;

  logic [PORTS-1:0]                    dsp_valid;
  logic [BUF_BITS*PORTS-1:0]           dsp_buf;
  logic [12*PORTS-1:0]                 dsp_tag;

  logic [SLICES-1:0][PORTS-1:0]        slice_ack;
  logic [PORTS-1:0]                    ack_all;
  logic [PORTS-1:0]                    ack_any;
  logic [PORTS-1:0]                    ack_ok;

  logic [SLICES-1:0][PORTS-1:0]        slice_out_valid;
  logic [SLICES-1:0][PORTS-1:0]        slice_out_soc;
  logic [SLICES-1:0][4*PORTS-1:0]      slice_out_src;
  logic [SLICES-1:0][16*PORTS-1:0]     slice_out_data;
  logic [SLICES-1:0]                   lock_expired;
  logic [SLICES-1:0][3:0]              slice_scan_out;

  logic                                slot_start;
  logic [3:0]                          slot_index;
  logic [63:0]                         sched;
  logic                                slot_tick;
  logic                                slot_live;
  logic [7:0]                          lock_limit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]                    decision_ticks;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                enable;
  logic                                swap_set;
  logic                                aligned;
  logic                                swap_pending;
  logic                                live_table;
  logic [7:0]                          slot_count;
  logic [4:0]                          loop_cycles;
  logic                                sos_error;
  logic                                perm_error;

  logic [8*PORTS-1:0]                  input_errors;
  logic [2*PORTS-1:0]                  input_drops;
  logic [PORTS-1:0]                    input_aborts;
  logic [PORTS-1:0]                    egress_errors;

  logic                                table_ce;
  logic                                table_we;
  logic [7:0]                          table_addr;
  logic [63:0]                         table_wdata;
  logic [63:0]                         table_rdata;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  sf_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .ahb_rst_n   (ahb_rst_n),
    .block_rst_n (block_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Port columns
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    sf_queue_ctrl u_queue_ctrl (
      .clk           (clk),
      .rst_n         (block_rst_n),
      .scan_en       (scan_en),
      .ing_valid     (ing_valid[p]),
      .ing_soc       (ing_soc[p]),
      .ing_tag       (ing_tag[12*p +: 12]),
      .ing_data      (ing_data[64*p +: 64]),
      .ing_credit    (ing_credit[p]),
      .ing_ready     (ing_ready[p]),
      .wr_valid      (wr_valid[p]),
      .wr_first      (wr_first[p]),
      .wr_buf        (wr_buf[BUF_BITS*p +: BUF_BITS]),
      .wr_data       (wr_data[64*p +: 64]),
      .dsp_valid     (dsp_valid[p]),
      .dsp_buf       (dsp_buf[BUF_BITS*p +: BUF_BITS]),
      .dsp_tag       (dsp_tag[12*p +: 12]),
      .ack_all       (ack_all[p]),
      .ack_any       (ack_any[p]),
      .slot_tick     (slot_tick),
      .slot_live     (slot_live),
      .lock_limit    (lock_limit),
      .decision_tick (decision_ticks[p]),
      .errors        (input_errors[8*p +: 8]),
      .drops         (input_drops[2*p +: 2]),
      .lock_abort    (input_aborts[p])
    );

    sf_ack_compare u_ack_compare (
      .clk     (clk),
      .rst_n   (block_rst_n),
      .ack     ({slice_ack[3][p], slice_ack[2][p], slice_ack[1][p], slice_ack[0][p]}),
      .ack_all (ack_all[p]),
      .ack_any (ack_any[p]),
      .ack_ok  (ack_ok[p])
    );

    sf_egress_merge u_egress_merge (
      .clk       (clk),
      .rst_n     (block_rst_n),
      .out_valid ({slice_out_valid[3][p], slice_out_valid[2][p],
                   slice_out_valid[1][p], slice_out_valid[0][p]}),
      .out_soc   ({slice_out_soc[3][p], slice_out_soc[2][p],
                   slice_out_soc[1][p], slice_out_soc[0][p]}),
      .out_src   ({slice_out_src[3][4*p +: 4], slice_out_src[2][4*p +: 4],
                   slice_out_src[1][4*p +: 4], slice_out_src[0][4*p +: 4]}),
      .out_data  ({slice_out_data[3][16*p +: 16], slice_out_data[2][16*p +: 16],
                   slice_out_data[1][16*p +: 16], slice_out_data[0][16*p +: 16]}),
      .egr_valid (egr_valid[p]),
      .egr_soc   (egr_soc[p]),
      .egr_data  (egr_data[64*p +: 64]),
      .mismatch  (egress_errors[p])
    );

    for (genvar k = 0; k < SLICES; k++) begin : g_piece
      assign slice_wr_data[k][16*p +: 16] = wr_data[64*p + 16*k +: 16];
    end

  end

  // ---------------------------------------------------------------------------
  // Bit slices
  // ---------------------------------------------------------------------------

  sf_slice u_slice0 (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_buf       (wr_buf),
    .wr_data      (slice_wr_data[0]),
    .dsp_valid    (dsp_valid),
    .dsp_buf      (dsp_buf),
    .dsp_tag      (dsp_tag),
    .ack          (slice_ack[0]),
    .ack_ok       (ack_ok),
    .out_valid    (slice_out_valid[0]),
    .out_soc      (slice_out_soc[0]),
    .out_src      (slice_out_src[0]),
    .out_data     (slice_out_data[0]),
    .slot_start   (slot_start),
    .slot_index   (slot_index),
    .sched        (sched),
    .lock_limit   (lock_limit),
    .lock_expired (lock_expired[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:5]),
    .scan_out     (slice_scan_out[0])
  );

  sf_slice u_slice1 (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_buf       (wr_buf),
    .wr_data      (slice_wr_data[1]),
    .dsp_valid    (dsp_valid),
    .dsp_buf      (dsp_buf),
    .dsp_tag      (dsp_tag),
    .ack          (slice_ack[1]),
    .ack_ok       (ack_ok),
    .out_valid    (slice_out_valid[1]),
    .out_soc      (slice_out_soc[1]),
    .out_src      (slice_out_src[1]),
    .out_data     (slice_out_data[1]),
    .slot_start   (slot_start),
    .slot_index   (slot_index),
    .sched        (sched),
    .lock_limit   (lock_limit),
    .lock_expired (lock_expired[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[12:9]),
    .scan_out     (slice_scan_out[1])
  );

  sf_slice u_slice2 (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_buf       (wr_buf),
    .wr_data      (slice_wr_data[2]),
    .dsp_valid    (dsp_valid),
    .dsp_buf      (dsp_buf),
    .dsp_tag      (dsp_tag),
    .ack          (slice_ack[2]),
    .ack_ok       (ack_ok),
    .out_valid    (slice_out_valid[2]),
    .out_soc      (slice_out_soc[2]),
    .out_src      (slice_out_src[2]),
    .out_data     (slice_out_data[2]),
    .slot_start   (slot_start),
    .slot_index   (slot_index),
    .sched        (sched),
    .lock_limit   (lock_limit),
    .lock_expired (lock_expired[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[16:13]),
    .scan_out     (slice_scan_out[2])
  );

  sf_slice u_slice3 (
    .clk          (clk),
    .rst_n        (block_rst_n),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_buf       (wr_buf),
    .wr_data      (slice_wr_data[3]),
    .dsp_valid    (dsp_valid),
    .dsp_buf      (dsp_buf),
    .dsp_tag      (dsp_tag),
    .ack          (slice_ack[3]),
    .ack_ok       (ack_ok),
    .out_valid    (slice_out_valid[3]),
    .out_soc      (slice_out_soc[3]),
    .out_src      (slice_out_src[3]),
    .out_data     (slice_out_data[3]),
    .slot_start   (slot_start),
    .slot_index   (slot_index),
    .sched        (sched),
    .lock_limit   (lock_limit),
    .lock_expired (lock_expired[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:17]),
    .scan_out     (slice_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // West end
  // ---------------------------------------------------------------------------

  sf_schedule u_schedule (
    .clk           (clk),
    .rst_n         (block_rst_n),
    .scan_en       (scan_en),
    .sos           (sos),
    .enable        (enable),
    .swap_set      (swap_set),
    .decision_tick (decision_ticks[0]),
    .slot_start    (slot_start),
    .slot_index    (slot_index),
    .sched         (sched),
    .slot_tick     (slot_tick),
    .slot_live     (slot_live),
    .aligned       (aligned),
    .swap_pending  (swap_pending),
    .live_table    (live_table),
    .slot_count    (slot_count),
    .loop_cycles   (loop_cycles),
    .sos_error     (sos_error),
    .perm_error    (perm_error),
    .table_ce      (table_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata)
  );

  sf_ahb_regs u_ahb_regs (
    .clk           (clk),
    .rst_n         (ahb_rst_n),
    .scan_en       (scan_en),
    .pipe_rst_n    (block_rst_n),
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
    .irq           (irq),
    .enable        (enable),
    .swap_set      (swap_set),
    .lock_limit    (lock_limit),
    .aligned       (aligned),
    .swap_pending  (swap_pending),
    .live_table    (live_table),
    .slot_count    (slot_count),
    .loop_cycles   (loop_cycles),
    .input_errors  (input_errors),
    .input_drops   (input_drops),
    .input_aborts  (input_aborts),
    .egress_errors (egress_errors),
    .lock_expired  (lock_expired),
    .sos_error     (sos_error),
    .perm_error    (perm_error),
    .table_ce      (table_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // The top's own chains 0 to 4 are stitched in the flow, so RTL ties them low.
  // Five chains keep each at or below 2,500 of the top's 11,744 flops.
  assign scan_out = {slice_scan_out[3], slice_scan_out[2], slice_scan_out[1],
                     slice_scan_out[0], 5'b00000};

endmodule
