// ============================================================================
// sf_cell_store.sv  Cell buffer of two inputs on one SRAM
// ============================================================================

module sf_cell_store
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Write side, side 0 is input A and side 1 input B
  input  logic [1:0]               wr_valid,
  input  logic [1:0]               wr_first,
  input  logic [1:0][BUF_BITS-1:0] wr_buf,
  input  logic [1:0][15:0]         wr_data,

  // Read side
  input  logic [1:0]               dsp_valid,
  input  logic [1:0][BUF_BITS-1:0] dsp_buf,
  input  logic                     read_window,
  input  logic [1:0]               read_word,
  input  logic                     serial_load,
  input  logic [1:0]               beat_lane,
  output logic [1:0][15:0]         beat_data
);

  logic [1:0]                   rotation;
  logic [1:0]                   read_done;
  logic [1:0]                   write_pending;
  logic [1:0][63:0]             write_word;
  logic [1:0][BUF_BITS+1:0]     write_address;

  logic                         ram_enable;
  logic                         ram_write;
  logic [BUF_BITS+2:0]          ram_address;
  logic [63:0]                  ram_read_data;

  // --------------------------------------------------------------------------
  // Slot rotation: write A, write B, read A, read B
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat gather, per input
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_side

    logic [3:0]          beat_count;
    logic [3:0]          beat;
    logic [2:0][15:0]    gather;
    logic                word_load;
    logic [63:0]         word_q;
    logic [BUF_BITS+1:0] address_q;
    logic [63:0]         hold_word;
    logic [63:0]         serial_word;

    assign beat = wr_first[s] ? 4'd0 : beat_count;
    assign word_load = wr_valid[s] & (beat[1:0] == 2'd3);

    always_ff @(posedge clk) begin
      if (wr_valid[s]) begin
        beat_count <= beat + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (wr_valid[s] && beat[1:0] == 2'(lane)) begin
          gather[lane] <= wr_data[s];
        end
      end
    end

    // Complete word waits here for the write slot of its input
    always_ff @(posedge clk) begin
      if (word_load) begin
        word_q <= {wr_data[s], gather[2], gather[1], gather[0]};
        address_q <= {wr_buf[s], beat[3:2]};
      end
    end

    assign write_word[s] = word_q;
    assign write_address[s] = address_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pending[s] <= 1'b0;
      end else if (word_load) begin
        write_pending[s] <= 1'b1;
      end else if (rotation == 2'(s)) begin
        write_pending[s] <= 1'b0;
      end
    end

    // Read data lands one cycle after its read slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[s] <= 1'b0;
      end else begin
        read_done[s] <= (rotation == 2'(2 + s)) & dsp_valid[s] & read_window;
      end
    end

    always_ff @(posedge clk) begin
      if (read_done[s]) begin
        hold_word <= ram_read_data;
      end
    end

    // Serializer reloads at a fixed slot cycle whatever the rotation phase
    always_ff @(posedge clk) begin
      if (serial_load) begin
        serial_word <= hold_word;
      end
    end

    assign beat_data[s] = serial_word[16*beat_lane +: 16];

  end

  // --------------------------------------------------------------------------
  // SRAM access of the current slot
  // --------------------------------------------------------------------------

  always_comb begin
    case (rotation)
      2'd0: begin
        ram_enable = write_pending[0];
        ram_write = 1'b1;
        ram_address = {1'b0, write_address[0]};
      end
      2'd1: begin
        ram_enable = write_pending[1];
        ram_write = 1'b1;
        ram_address = {1'b1, write_address[1]};
      end
      2'd2: begin
        ram_enable = dsp_valid[0] & read_window;
        ram_write = 1'b0;
        ram_address = {1'b0, dsp_buf[0], read_word};
      end
      default: begin
        ram_enable = dsp_valid[1] & read_window;
        ram_write = 1'b0;
        ram_address = {1'b1, dsp_buf[1], read_word};
      end
    endcase
  end

  sf_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (rotation[0] ? write_word[1] : write_word[0]),
    .read_data  (ram_read_data)
  );

endmodule
