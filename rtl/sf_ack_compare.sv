// ============================================================================
// sf_ack_compare.sv  Compare of the four slice acknowledges
// ============================================================================

module sf_ack_compare
  import sf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [SLICES-1:0]  ack,
  output logic               ack_all,
  output logic               ack_any,
  output logic               ack_ok
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Compare register, then the confirmation toward the slices
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_all <= 1'b0;
      ack_any <= 1'b0;
      ack_ok  <= 1'b0;
    end else begin
      ack_all <= &ack;
      ack_any <= |ack;
      ack_ok  <= ack_all;
    end
  end

endmodule
