// ============================================================================
// sf_sram_128x64.sv  Cell buffer SRAM wrapper
// ============================================================================

module sf_sram_128x64
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [BUF_BITS+2:0] address,
  input  logic [63:0]         write_data,
  output logic [63:0]         read_data
);

  // Macro by queue depth
  if (QUEUE_DEPTH == 32) begin : g_256
    fakeram_256x64 u_ram (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end else if (QUEUE_DEPTH == 16) begin : g_128
    fakeram7_128x64 u_ram (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end else begin : g_64
    // Depth 8 uses the lower half of the 128-word macro
    fakeram7_128x64 u_ram (
      .rd_out  (read_data),
      .addr_in ({1'b0, address}),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule
