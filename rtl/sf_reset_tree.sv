// ============================================================================
// sf_reset_tree.sv  Registered reset pipeline of the core
// ============================================================================

module sf_reset_tree (
  input  logic clk,
  input  logic rst_n,

  output logic ahb_rst_n,
  output logic block_rst_n
);

  logic edge_rst_n;
  logic root_rst_n;

  // Stages 1 to 3. Every block and slice registers block_rst_n once more, so
  // that all of them leave reset in the same cycle.
  always_ff @(posedge clk) begin
    edge_rst_n  <= rst_n;
    root_rst_n  <= edge_rst_n;
    block_rst_n <= root_rst_n;
  end

  assign ahb_rst_n = edge_rst_n;

endmodule
