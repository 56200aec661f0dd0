// ============================================================================
// sf_egress_merge.sv  Join of the four slice pieces of one output
// ============================================================================

module sf_egress_merge
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [SLICES-1:0]    out_valid,
  input  logic [SLICES-1:0]    out_soc,
  input  logic [4*SLICES-1:0]  out_src,
  input  logic [16*SLICES-1:0] out_data,

  output logic                 egr_valid,
  output logic                 egr_soc,
  output logic [63:0]          egr_data,

  output logic                 mismatch
);

  logic        reset;
  logic        agree;
  logic        merged_valid;
  logic        merged_soc;
  logic [63:0] merged_data;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Agreement of the four slices
  // ---------------------------------------------------------------------------

  assign agree = (&out_valid)
               & ((&out_soc) | ~(|out_soc))
               & (out_src == {SLICES{out_src[3:0]}});

  // ---------------------------------------------------------------------------
  // Merge register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
      merged_soc   <= 1'b0;
      mismatch     <= 1'b0;
    end else begin
      merged_valid <= agree;
      merged_soc   <= agree & out_soc[0];
      mismatch     <= (|out_valid) & ~agree;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= out_data;
  end

  // ---------------------------------------------------------------------------
  // Egress pin register
  // ---------------------------------------------------------------------------

  // The stage 3 copy of the reset clears the pin one cycle ahead of the local
  // stage, so that a cell in progress is cut within four cycles of the pin.
  always_ff @(posedge clk) begin
    if (reset | ~rst_n) begin
      egr_valid <= 1'b0;
      egr_soc   <= 1'b0;
    end else begin
      egr_valid <= merged_valid;
      egr_soc   <= merged_soc;
    end
  end

  always_ff @(posedge clk) begin
    egr_data <= merged_data;
  end

endmodule
