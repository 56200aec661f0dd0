// ============================================================================
// sf_ahb_master.sv  AHB-Lite master for register access
// ============================================================================

module sf_ahb_master (
  input  logic        clk,
  input  longint      cycle,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int          errors;
  int          wait_states;
  logic        data_phase;
  longint      quiet_from;
  int          reset_cycles;
  logic        response_armed;
  logic [1:0]  response_trace [$];

  logic        ready_q;
  logic [31:0] rdata_q;
  logic        resp_q;

  initial begin
    errors         = 0;
    data_phase     = 1'b0;
    quiet_from     = 0;
    reset_cycles   = 0;
    response_armed = 1'b0;
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = IDLE;
    hwrite         = 1'b0;
    hsize          = 3'd2;
    hwdata         = '0;
  end

  always @(posedge clk) begin
    ready_q <= hreadyout;
    rdata_q <= hrdata;
    resp_q  <= hresp;
  end

  // ==========================================================================
  // Bus checks
  // ==========================================================================

  // An IDLE bus must see hreadyout high once the reset pipeline has settled.
  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_from <= cycle + 8;
      data_phase <= 1'b0;
    end else begin
      if (!data_phase && !hreadyout && cycle >= quiet_from) begin
        $display("ERROR cycle %0d: AHB wait state outside a transfer", cycle);
        errors++;
      end
      if (!data_phase && hresp && cycle >= quiet_from) begin
        $display("ERROR cycle %0d: AHB ERROR response outside a transfer", cycle);
        errors++;
      end
      if (data_phase && hreadyout) begin
        data_phase <= 1'b0;
      end
      if (hsel && htrans[1] && hreadyout) begin
        data_phase <= 1'b1;
      end
    end
  end

  // The master is not reset with the core, so an ERROR response is checked
  // in reset as well. The check is armed once the first reset has reached
  // the slave, because its outputs are unknown before that.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 8) begin
        response_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= 0;
    end

    if (response_armed) begin
      if (resp_q && !ready_q && !(hresp && hreadyout)) begin
        $display("ERROR cycle %0d: AHB ERROR response cut after its first cycle (hreadyout %0b hresp %0b)",
                 cycle, hreadyout, hresp);
        errors++;
      end
      if (hresp && hreadyout && !(resp_q && !ready_q)) begin
        $display("ERROR cycle %0d: AHB ERROR response without its first cycle", cycle);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Transfers, started in the second half of a cycle
  // ==========================================================================

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    logic error_started;

    // Address phase
    hsel   = 1'b1;
    haddr  = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    @(negedge clk);
    while (!ready_q) begin
      @(negedge clk);
    end

    // Data phase
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = write ? wdata : 32'h0;
    wait_states   = 0;
    error_started = 1'b0;
    response_trace.delete();
    @(negedge clk);
    response_trace.push_back({ready_q, resp_q});
    while (!ready_q) begin
      if (resp_q) begin
        error_started = 1'b1;
      end
      wait_states++;
      if (wait_states > 200) begin
        $display("ERROR cycle %0d: AHB transfer to 0x%03h never completes", cycle, addr);
        errors++;
        break;
      end
      @(negedge clk);
      response_trace.push_back({ready_q, resp_q});
    end
    rdata = rdata_q;
    resp  = resp_q;
    if (resp && !error_started) begin
      $display("ERROR cycle %0d: AHB ERROR response to 0x%03h in one cycle", cycle, addr);
      errors++;
    end
  endtask

  // ==========================================================================
  // Two transfers back to back
  // ==========================================================================

  // The second address phase falls in the first data phase. The first
  // transfer must be valid, so an ERROR response to it counts as a bus error.
  task automatic transfer_pair(input logic [11:0] first_addr, input logic first_write,
                               input logic [31:0] first_wdata,
                               input logic [11:0] second_addr, input logic second_write,
                               input logic [31:0] second_wdata,
                               output logic [31:0] rdata, output logic resp);
    int first_waits;

    // First address phase
    hsel   = 1'b1;
    haddr  = first_addr;
    htrans = NONSEQ;
    hwrite = first_write;
    hsize  = 3'd2;
    @(negedge clk);
    while (!ready_q) begin
      @(negedge clk);
    end

    // First data phase, second address phase
    haddr  = second_addr;
    hwrite = second_write;
    hwdata = first_write ? first_wdata : 32'h0;
    first_waits = 0;
    @(negedge clk);
    while (!ready_q) begin
      first_waits++;
      if (first_waits > 200) begin
        $display("ERROR cycle %0d: AHB transfer to 0x%03h never completes", cycle, first_addr);
        errors++;
        break;
      end
      @(negedge clk);
    end
    if (resp_q) begin
      $display("ERROR cycle %0d: AHB ERROR response to 0x%03h in a pair", cycle, first_addr);
      errors++;
    end

    // Second data phase
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = second_write ? second_wdata : 32'h0;
    wait_states = 0;
    @(negedge clk);
    while (!ready_q) begin
      wait_states++;
      if (wait_states > 200) begin
        $display("ERROR cycle %0d: AHB transfer to 0x%03h never completes", cycle, second_addr);
        errors++;
        break;
      end
      @(negedge clk);
    end
    rdata = rdata_q;
    resp  = resp_q;
  endtask

endmodule
