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
  // The slices' scan inputs pass an AND with scan_en. In func, where scan_en
  // is 0, a slice's scan_in pin then holds 0 and no path starts at the west
  // ports, up to 340 um away; in shift the chains pass. The gate stands in
  // the RTL, so that the synthesised netlist and the layout hold it alike.
  logic [SLICES-1:0][3:0]              slice_scan_in;
  assign slice_scan_in = scan_in[20:5] & {16{scan_en}};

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

  end

  // ---------------------------------------------------------------------------
  // Bit slices
  // ---------------------------------------------------------------------------

  // Slice pins, per instance. Slice k carries beat bits [16k+15:16k]. The west
  // slice of a row owns ports 0 to 7 in its columns 0 to 7, and the east one,
  // placed MY, owns ports 15 to 8 in its columns 0 to 7. Each owner also
  // carries its mate's share of those ports on its thru_ and pass_ack pins.
  // The mate's egress pieces of them leave the mate at the middle channel
  // (fwd_out) and reach the egress merge through the top.
  logic [SLICES-1:0][NEAR-1:0]            s_wr_valid;
  logic [SLICES-1:0][NEAR-1:0]            s_wr_first;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   s_wr_buf;
  logic [SLICES-1:0][NEAR*16-1:0]         s_wr_data;
  logic [SLICES-1:0][NEAR*16-1:0]         s_thru_wr_data;
  logic [SLICES-1:0][NEAR-1:0]            s_ack;
  logic [SLICES-1:0][NEAR-1:0]            s_pass_ack;
  logic [SLICES-1:0][NEAR-1:0]            s_ack_ok;
  logic [SLICES-1:0][NEAR-1:0]            s_dsp_valid;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   s_dsp_buf;
  logic [SLICES-1:0][NEAR*12-1:0]         s_dsp_tag;
  logic [SLICES-1:0][NEAR-1:0]            s_out_valid;
  logic [SLICES-1:0][NEAR-1:0]            s_out_soc;
  logic [SLICES-1:0][NEAR*4-1:0]          s_out_src;
  logic [SLICES-1:0][NEAR*16-1:0]         s_out_data;

  // Lanes, driven by each slice's fwd_ pins
  logic [SLICES-1:0][NEAR-1:0]            fwd_wr_valid;
  logic [SLICES-1:0][NEAR-1:0]            fwd_wr_first;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   fwd_wr_buf;
  logic [SLICES-1:0][NEAR*16-1:0]         fwd_wr_data;
  logic [SLICES-1:0][NEAR-1:0]            fwd_dsp_valid;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   fwd_dsp_buf;
  logic [SLICES-1:0][NEAR*12-1:0]         fwd_dsp_tag;
  logic [SLICES-1:0][NEAR-1:0]            fwd_ack_ok;
  logic [SLICES-1:0][NEAR-1:0]            fwd_ack;
  logic [SLICES-1:0][NEAR-1:0]            fwd_out_valid;
  logic [SLICES-1:0][NEAR-1:0]            fwd_out_soc;
  logic [SLICES-1:0][NEAR*4-1:0]          fwd_out_src;
  logic [SLICES-1:0][NEAR*16-1:0]         fwd_out_data;

  // Lanes as seen by each slice's far_ pins
  logic [SLICES-1:0][NEAR-1:0]            far_wr_valid;
  logic [SLICES-1:0][NEAR-1:0]            far_wr_first;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   far_wr_buf;
  logic [SLICES-1:0][NEAR*16-1:0]         far_wr_data;
  logic [SLICES-1:0][NEAR-1:0]            far_dsp_valid;
  logic [SLICES-1:0][NEAR*BUF_BITS-1:0]   far_dsp_buf;
  logic [SLICES-1:0][NEAR*12-1:0]         far_dsp_tag;
  logic [SLICES-1:0][NEAR-1:0]            far_ack_ok;
  logic [SLICES-1:0][NEAR-1:0]            far_ack;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_pins

    localparam int MATE = k ^ 1;
    localparam bit EAST = (k % 2) == 1;

    // Near ports in column order
    for (genvar g = 0; g < NEAR; g++) begin : g_column
      localparam int P = EAST ? PORTS - 1 - g : g;

      assign s_wr_valid[k][g] = wr_valid[P];
      assign s_wr_first[k][g] = wr_first[P];
      assign s_wr_buf[k][BUF_BITS*g +: BUF_BITS] = wr_buf[BUF_BITS*P +: BUF_BITS];
      assign s_wr_data[k][16*g +: 16] = wr_data[64*P + 16*k +: 16];
      assign s_thru_wr_data[k][16*g +: 16] = wr_data[64*P + 16*MATE +: 16];
      assign s_ack_ok[k][g] = ack_ok[P];
      assign s_dsp_valid[k][g] = dsp_valid[P];
      assign s_dsp_buf[k][BUF_BITS*g +: BUF_BITS] = dsp_buf[BUF_BITS*P +: BUF_BITS];
      assign s_dsp_tag[k][12*g +: 12] = dsp_tag[12*P +: 12];

      assign slice_ack[k][P] = s_ack[k][g];
      assign slice_ack[MATE][P] = s_pass_ack[k][g];
      assign slice_out_valid[k][P] = s_out_valid[k][g];
      assign slice_out_valid[MATE][P] = fwd_out_valid[MATE][NEAR-1-g];
      assign slice_out_soc[k][P] = s_out_soc[k][g];
      assign slice_out_soc[MATE][P] = fwd_out_soc[MATE][NEAR-1-g];
      assign slice_out_src[k][4*P +: 4] = s_out_src[k][4*g +: 4];
      assign slice_out_src[MATE][4*P +: 4] = fwd_out_src[MATE][4*(NEAR-1-g) +: 4];
      assign slice_out_data[k][16*P +: 16] = s_out_data[k][16*g +: 16];
      assign slice_out_data[MATE][16*P +: 16] = fwd_out_data[MATE][16*(NEAR-1-g) +: 16];
    end

    // Lane i of a slice meets lane 7-i of its mate
    for (genvar i = 0; i < NEAR; i++) begin : g_lane
      localparam int J = NEAR - 1 - i;

      assign far_wr_valid[k][i] = fwd_wr_valid[MATE][J];
      assign far_wr_first[k][i] = fwd_wr_first[MATE][J];
      assign far_wr_buf[k][BUF_BITS*i +: BUF_BITS] = fwd_wr_buf[MATE][BUF_BITS*J +: BUF_BITS];
      assign far_wr_data[k][16*i +: 16] = fwd_wr_data[MATE][16*J +: 16];
      assign far_dsp_valid[k][i] = fwd_dsp_valid[MATE][J];
      assign far_dsp_buf[k][BUF_BITS*i +: BUF_BITS] = fwd_dsp_buf[MATE][BUF_BITS*J +: BUF_BITS];
      assign far_dsp_tag[k][12*i +: 12] = fwd_dsp_tag[MATE][12*J +: 12];
      assign far_ack_ok[k][i] = fwd_ack_ok[MATE][J];
      assign far_ack[k][i] = fwd_ack[MATE][J];
    end

  end

  sf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (block_rst_n),
    .wr_valid       (s_wr_valid[0]),
    .wr_first       (s_wr_first[0]),
    .wr_buf         (s_wr_buf[0]),
    .wr_data        (s_wr_data[0]),
    .ack            (s_ack[0]),
    .ack_ok         (s_ack_ok[0]),
    .thru_wr_valid  (s_wr_valid[0]),
    .thru_wr_first  (s_wr_first[0]),
    .thru_wr_buf    (s_wr_buf[0]),
    .thru_wr_data   (s_thru_wr_data[0]),
    .pass_ack       (s_pass_ack[0]),
    .thru_ack_ok    (s_ack_ok[0]),
    .dsp_valid      (s_dsp_valid[0]),
    .dsp_buf        (s_dsp_buf[0]),
    .dsp_tag        (s_dsp_tag[0]),
    .out_valid      (s_out_valid[0]),
    .out_soc        (s_out_soc[0]),
    .out_src        (s_out_src[0]),
    .out_data       (s_out_data[0]),
    .thru_dsp_valid (s_dsp_valid[0]),
    .thru_dsp_buf   (s_dsp_buf[0]),
    .thru_dsp_tag   (s_dsp_tag[0]),
    .fwd_wr_valid   (fwd_wr_valid[0]),
    .fwd_wr_first   (fwd_wr_first[0]),
    .fwd_wr_buf     (fwd_wr_buf[0]),
    .fwd_wr_data    (fwd_wr_data[0]),
    .fwd_dsp_valid  (fwd_dsp_valid[0]),
    .fwd_dsp_buf    (fwd_dsp_buf[0]),
    .fwd_dsp_tag    (fwd_dsp_tag[0]),
    .fwd_ack_ok     (fwd_ack_ok[0]),
    .fwd_ack        (fwd_ack[0]),
    .fwd_out_valid  (fwd_out_valid[0]),
    .fwd_out_soc    (fwd_out_soc[0]),
    .fwd_out_src    (fwd_out_src[0]),
    .fwd_out_data   (fwd_out_data[0]),
    .far_wr_valid   (far_wr_valid[0]),
    .far_wr_first   (far_wr_first[0]),
    .far_wr_buf     (far_wr_buf[0]),
    .far_wr_data    (far_wr_data[0]),
    .far_dsp_valid  (far_dsp_valid[0]),
    .far_dsp_buf    (far_dsp_buf[0]),
    .far_dsp_tag    (far_dsp_tag[0]),
    .far_ack_ok     (far_ack_ok[0]),
    .far_ack        (far_ack[0]),
    .slot_start     (slot_start),
    .slot_index     (slot_index),
    .sched          (sched),
    .lock_limit     (lock_limit),
    .lock_expired   (lock_expired[0]),
    .mirror         (1'b0),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0])
  );

  sf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (block_rst_n),
    .wr_valid       (s_wr_valid[1]),
    .wr_first       (s_wr_first[1]),
    .wr_buf         (s_wr_buf[1]),
    .wr_data        (s_wr_data[1]),
    .ack            (s_ack[1]),
    .ack_ok         (s_ack_ok[1]),
    .thru_wr_valid  (s_wr_valid[1]),
    .thru_wr_first  (s_wr_first[1]),
    .thru_wr_buf    (s_wr_buf[1]),
    .thru_wr_data   (s_thru_wr_data[1]),
    .pass_ack       (s_pass_ack[1]),
    .thru_ack_ok    (s_ack_ok[1]),
    .dsp_valid      (s_dsp_valid[1]),
    .dsp_buf        (s_dsp_buf[1]),
    .dsp_tag        (s_dsp_tag[1]),
    .out_valid      (s_out_valid[1]),
    .out_soc        (s_out_soc[1]),
    .out_src        (s_out_src[1]),
    .out_data       (s_out_data[1]),
    .thru_dsp_valid (s_dsp_valid[1]),
    .thru_dsp_buf   (s_dsp_buf[1]),
    .thru_dsp_tag   (s_dsp_tag[1]),
    .fwd_wr_valid   (fwd_wr_valid[1]),
    .fwd_wr_first   (fwd_wr_first[1]),
    .fwd_wr_buf     (fwd_wr_buf[1]),
    .fwd_wr_data    (fwd_wr_data[1]),
    .fwd_dsp_valid  (fwd_dsp_valid[1]),
    .fwd_dsp_buf    (fwd_dsp_buf[1]),
    .fwd_dsp_tag    (fwd_dsp_tag[1]),
    .fwd_ack_ok     (fwd_ack_ok[1]),
    .fwd_ack        (fwd_ack[1]),
    .fwd_out_valid  (fwd_out_valid[1]),
    .fwd_out_soc    (fwd_out_soc[1]),
    .fwd_out_src    (fwd_out_src[1]),
    .fwd_out_data   (fwd_out_data[1]),
    .far_wr_valid   (far_wr_valid[1]),
    .far_wr_first   (far_wr_first[1]),
    .far_wr_buf     (far_wr_buf[1]),
    .far_wr_data    (far_wr_data[1]),
    .far_dsp_valid  (far_dsp_valid[1]),
    .far_dsp_buf    (far_dsp_buf[1]),
    .far_dsp_tag    (far_dsp_tag[1]),
    .far_ack_ok     (far_ack_ok[1]),
    .far_ack        (far_ack[1]),
    .slot_start     (slot_start),
    .slot_index     (slot_index),
    .sched          (sched),
    .lock_limit     (lock_limit),
    .lock_expired   (lock_expired[1]),
    .mirror         (1'b1),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1])
  );

  sf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (block_rst_n),
    .wr_valid       (s_wr_valid[2]),
    .wr_first       (s_wr_first[2]),
    .wr_buf         (s_wr_buf[2]),
    .wr_data        (s_wr_data[2]),
    .ack            (s_ack[2]),
    .ack_ok         (s_ack_ok[2]),
    .thru_wr_valid  (s_wr_valid[2]),
    .thru_wr_first  (s_wr_first[2]),
    .thru_wr_buf    (s_wr_buf[2]),
    .thru_wr_data   (s_thru_wr_data[2]),
    .pass_ack       (s_pass_ack[2]),
    .thru_ack_ok    (s_ack_ok[2]),
    .dsp_valid      (s_dsp_valid[2]),
    .dsp_buf        (s_dsp_buf[2]),
    .dsp_tag        (s_dsp_tag[2]),
    .out_valid      (s_out_valid[2]),
    .out_soc        (s_out_soc[2]),
    .out_src        (s_out_src[2]),
    .out_data       (s_out_data[2]),
    .thru_dsp_valid (s_dsp_valid[2]),
    .thru_dsp_buf   (s_dsp_buf[2]),
    .thru_dsp_tag   (s_dsp_tag[2]),
    .fwd_wr_valid   (fwd_wr_valid[2]),
    .fwd_wr_first   (fwd_wr_first[2]),
    .fwd_wr_buf     (fwd_wr_buf[2]),
    .fwd_wr_data    (fwd_wr_data[2]),
    .fwd_dsp_valid  (fwd_dsp_valid[2]),
    .fwd_dsp_buf    (fwd_dsp_buf[2]),
    .fwd_dsp_tag    (fwd_dsp_tag[2]),
    .fwd_ack_ok     (fwd_ack_ok[2]),
    .fwd_ack        (fwd_ack[2]),
    .fwd_out_valid  (fwd_out_valid[2]),
    .fwd_out_soc    (fwd_out_soc[2]),
    .fwd_out_src    (fwd_out_src[2]),
    .fwd_out_data   (fwd_out_data[2]),
    .far_wr_valid   (far_wr_valid[2]),
    .far_wr_first   (far_wr_first[2]),
    .far_wr_buf     (far_wr_buf[2]),
    .far_wr_data    (far_wr_data[2]),
    .far_dsp_valid  (far_dsp_valid[2]),
    .far_dsp_buf    (far_dsp_buf[2]),
    .far_dsp_tag    (far_dsp_tag[2]),
    .far_ack_ok     (far_ack_ok[2]),
    .far_ack        (far_ack[2]),
    .slot_start     (slot_start),
    .slot_index     (slot_index),
    .sched          (sched),
    .lock_limit     (lock_limit),
    .lock_expired   (lock_expired[2]),
    .mirror         (1'b0),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2])
  );

  sf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (block_rst_n),
    .wr_valid       (s_wr_valid[3]),
    .wr_first       (s_wr_first[3]),
    .wr_buf         (s_wr_buf[3]),
    .wr_data        (s_wr_data[3]),
    .ack            (s_ack[3]),
    .ack_ok         (s_ack_ok[3]),
    .thru_wr_valid  (s_wr_valid[3]),
    .thru_wr_first  (s_wr_first[3]),
    .thru_wr_buf    (s_wr_buf[3]),
    .thru_wr_data   (s_thru_wr_data[3]),
    .pass_ack       (s_pass_ack[3]),
    .thru_ack_ok    (s_ack_ok[3]),
    .dsp_valid      (s_dsp_valid[3]),
    .dsp_buf        (s_dsp_buf[3]),
    .dsp_tag        (s_dsp_tag[3]),
    .out_valid      (s_out_valid[3]),
    .out_soc        (s_out_soc[3]),
    .out_src        (s_out_src[3]),
    .out_data       (s_out_data[3]),
    .thru_dsp_valid (s_dsp_valid[3]),
    .thru_dsp_buf   (s_dsp_buf[3]),
    .thru_dsp_tag   (s_dsp_tag[3]),
    .fwd_wr_valid   (fwd_wr_valid[3]),
    .fwd_wr_first   (fwd_wr_first[3]),
    .fwd_wr_buf     (fwd_wr_buf[3]),
    .fwd_wr_data    (fwd_wr_data[3]),
    .fwd_dsp_valid  (fwd_dsp_valid[3]),
    .fwd_dsp_buf    (fwd_dsp_buf[3]),
    .fwd_dsp_tag    (fwd_dsp_tag[3]),
    .fwd_ack_ok     (fwd_ack_ok[3]),
    .fwd_ack        (fwd_ack[3]),
    .fwd_out_valid  (fwd_out_valid[3]),
    .fwd_out_soc    (fwd_out_soc[3]),
    .fwd_out_src    (fwd_out_src[3]),
    .fwd_out_data   (fwd_out_data[3]),
    .far_wr_valid   (far_wr_valid[3]),
    .far_wr_first   (far_wr_first[3]),
    .far_wr_buf     (far_wr_buf[3]),
    .far_wr_data    (far_wr_data[3]),
    .far_dsp_valid  (far_dsp_valid[3]),
    .far_dsp_buf    (far_dsp_buf[3]),
    .far_dsp_tag    (far_dsp_tag[3]),
    .far_ack_ok     (far_ack_ok[3]),
    .far_ack        (far_ack[3]),
    .slot_start     (slot_start),
    .slot_index     (slot_index),
    .sched          (sched),
    .lock_limit     (lock_limit),
    .lock_expired   (lock_expired[3]),
    .mirror         (1'b1),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3])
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
