// ============================================================================
// sf_ahb_regs.sv  AHB-Lite slave and control registers
// ============================================================================

module sf_ahb_regs
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pipe_rst_n,

  // AHB-Lite
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,
  output logic                 irq,

  // Control
  output logic                 enable,
  output logic                 swap_set,
  output logic [7:0]           lock_limit,

  // Status
  input  logic                 aligned,
  input  logic                 swap_pending,
  input  logic                 live_table,
  input  logic [7:0]           slot_count,
  input  logic [4:0]           loop_cycles,

  // Error events
  input  logic [8*PORTS-1:0]   input_errors,
  input  logic [2*PORTS-1:0]   input_drops,
  input  logic [PORTS-1:0]     input_aborts,
  input  logic [PORTS-1:0]     egress_errors,
  input  logic [SLICES-1:0]    lock_expired,
  input  logic                 sos_error,
  input  logic                 perm_error,

  // Shadow table window
  output logic                 table_ce,
  output logic                 table_we,
  output logic [7:0]           table_addr,
  output logic [63:0]          table_wdata,
  input  logic [63:0]          table_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [2:0] REG_CTRL   = 3'd0;
  localparam logic [2:0] REG_LOCK   = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ERR    = 3'd3;
  localparam logic [2:0] REG_IRQ_EN = 3'd4;
  localparam logic [2:0] REG_LOOP   = 3'd5;
  localparam logic [2:0] REG_DROPS  = 3'd6;

  localparam int ERR_BITS  = 13;
  localparam int ERR_EGR   = 8;
  localparam int ERR_SOS   = 9;
  localparam int ERR_PERM  = 10;
  localparam int ERR_SLICE = 11;
  localparam int ERR_AHB   = 12;

  localparam logic [7:0] LOCK_RESET = 8'd32;

  // ---------------------------------------------------------------------------
  // Data-phase states
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    PHASE_NONE,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_TABLE,
    PHASE_CAPTURE,
    PHASE_DONE,
    PHASE_ERROR1,
    PHASE_ERROR2,
    PHASE_HOLD
  } phase_t;

  phase_t               phase;
  phase_t               phase_next;
  phase_t               pin_class;
  phase_t               held_class;

  logic                 reset;
  logic                 accept;
  logic                 pin_bad;
  logic                 request_bad;
  logic                 request_write;
  logic [11:2]          request_addr;

  logic                 write_done;
  logic                 read_clk;
  logic                 low_clk;
  logic                 high_clk;
  logic                 table_write;
  logic [7:0]           table_write_entry;
  logic [31:0]          table_low;
  logic [31:0]          table_high;
  logic                 table_read;

  logic [ERR_BITS-1:0]  err;
  logic [ERR_BITS-1:0]  irq_en;
  logic [ERR_BITS-1:0]  events;
  logic [ERR_BITS-1:0]  err_clear;
  logic [15:0]          drops;
  logic [2*PORTS-1:0]   drops_seen;
  logic [5:0]           drop_sum;
  logic [16:0]          drops_added;
  logic                 abort_seen;
  logic [1:0]           abort_delay;
  logic [SLICES-1:0]    expired_seen;
  logic                 ahb_error;
  logic [31:0]          register_data;

  assign reset = ~rst_n;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_comb begin
    if (ahb_haddr[11]) begin
      pin_bad = (ahb_haddr[1:0] != 2'b00);
    end else begin
      pin_bad = (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[10:5] != 6'd0) | (&ahb_haddr[4:2]);
    end
    pin_bad = pin_bad | (ahb_hsize != 3'b010);
  end

  always_comb begin
    if (pin_bad) begin
      pin_class = PHASE_ERROR1;
    end else if (ahb_hwrite) begin
      pin_class = PHASE_WRITE;
    end else if (ahb_haddr[11]) begin
      pin_class = PHASE_TABLE;
    end else begin
      pin_class = PHASE_READ;
    end
  end

  always_comb begin
    if (request_bad) begin
      held_class = PHASE_ERROR1;
    end else if (request_write) begin
      held_class = PHASE_WRITE;
    end else if (request_addr[11]) begin
      held_class = PHASE_TABLE;
    end else begin
      held_class = PHASE_READ;
    end
  end

  // The request registers have no reset. They load in every cycle the bus is
  // ready, which also catches an address phase that falls while the first
  // reset stage still holds this slave.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      request_addr  <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
      request_bad   <= pin_bad;
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------

  always_comb begin
    phase_next = phase;
    if (ahb_hreadyout) begin
      if (~accept) begin
        phase_next = PHASE_NONE;
      end else if (~pipe_rst_n) begin
        phase_next = PHASE_HOLD;
      end else begin
        phase_next = pin_class;
      end
    end else begin
      case (phase)
        PHASE_ERROR1:  phase_next = PHASE_ERROR2;
        PHASE_READ:    phase_next = PHASE_DONE;
        PHASE_TABLE: begin
          if (~table_write) begin
            phase_next = PHASE_CAPTURE;
          end
        end
        PHASE_CAPTURE: phase_next = PHASE_DONE;
        PHASE_HOLD: begin
          if (pipe_rst_n) begin
            phase_next = held_class;
          end
        end
        default:       phase_next = PHASE_NONE;
      endcase
    end
  end

  // A transfer accepted while this slave is still in reset is parked in the
  // hold phase instead of being lost.
  // An ERROR response that has begun is finished: its first cycle may fall
  // in the first cycle of reset, since a transfer whose address phase meets
  // the reset at the pin is classified before the first reset stage holds
  // this slave. The master is not reset with the core.
  always_ff @(posedge clk) begin
    if (reset & (phase == PHASE_ERROR1)) begin
      phase         <= PHASE_ERROR2;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else if (reset & accept) begin
      phase         <= PHASE_HOLD;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else if (reset) begin
      phase         <= PHASE_NONE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      phase         <= phase_next;
      ahb_hreadyout <= (phase_next == PHASE_NONE) | (phase_next == PHASE_WRITE) |
                       (phase_next == PHASE_DONE) | (phase_next == PHASE_ERROR2);
      ahb_hresp     <= (phase_next == PHASE_ERROR1) | (phase_next == PHASE_ERROR2);
    end
  end

  assign write_done = (phase == PHASE_WRITE);
  assign ahb_error  = (phase == PHASE_ERROR1);

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A swap request is registered here at the end of the write's data phase
  // and reaches the schedule's pending flag one cycle later, so a read in
  // between sees it in swap_set.
  logic swap_requested;
  assign swap_requested = swap_pending | swap_set;

  always_comb begin
    register_data = 32'd0;
    case (request_addr[4:2])
      REG_CTRL: begin
        register_data[0] = enable;
        register_data[8] = swap_requested;
      end
      REG_LOCK:   register_data[7:0] = lock_limit;
      REG_STATUS: begin
        register_data[0]    = aligned;
        register_data[1]    = swap_requested;
        register_data[2]    = live_table;
        register_data[15:8] = slot_count;
      end
      REG_ERR:    register_data[ERR_BITS-1:0] = err;
      REG_IRQ_EN: register_data[ERR_BITS-1:0] = irq_en;
      REG_LOOP:   register_data[4:0] = loop_cycles;
      REG_DROPS:  register_data[15:0] = drops;
      default:    register_data = 32'd0;
    endcase
  end

  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((phase == PHASE_READ) | (phase == PHASE_CAPTURE)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (phase == PHASE_CAPTURE) begin
      ahb_hrdata <= request_addr[2] ? table_rdata[63:32] : table_rdata[31:0];
    end else begin
      ahb_hrdata <= register_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow table access
  // ---------------------------------------------------------------------------

  // The low word waits in a register and the macro is written with the high
  // word one cycle after its data phase. A table read waits for that cycle.
  sf_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write_done & request_addr[11] & ~request_addr[2]),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  sf_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_done & request_addr[11] & request_addr[2]),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    table_low <= ahb_hwdata;
  end

  always_ff @(posedge high_clk) begin
    table_high        <= ahb_hwdata;
    table_write_entry <= request_addr[10:3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_done & request_addr[11] & request_addr[2];
    end
  end

  assign table_read  = (phase == PHASE_TABLE) & ~table_write;
  assign table_ce    = table_write | table_read;
  assign table_we    = table_write;
  assign table_addr  = table_write ? table_write_entry : request_addr[10:3];
  assign table_wdata = {table_high, table_low};

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_comb begin
    err_clear = '0;
    if (write_done & ~request_addr[11] & (request_addr[4:2] == REG_ERR)) begin
      err_clear = ahb_hwdata[ERR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable     <= 1'b0;
      swap_set   <= 1'b0;
      lock_limit <= LOCK_RESET;
      irq_en     <= '0;
      err        <= '0;
      irq        <= 1'b0;
    end else begin
      swap_set <= 1'b0;
      if (write_done & ~request_addr[11]) begin
        case (request_addr[4:2])
          REG_CTRL: begin
            enable   <= ahb_hwdata[0];
            swap_set <= ahb_hwdata[8];
          end
          REG_LOCK:   lock_limit <= ahb_hwdata[7:0];
          REG_IRQ_EN: irq_en     <= ahb_hwdata[ERR_BITS-1:0];
          default:    ;
        endcase
      end

      err <= (err & ~err_clear) | events;
      irq <= |(err & irq_en);
    end
  end

  // ---------------------------------------------------------------------------
  // Error and drop gathering
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      events       <= '0;
      drops_seen   <= '0;
      drop_sum     <= 6'd0;
      abort_seen   <= 1'b0;
      abort_delay  <= 2'b00;
      expired_seen <= '0;
    end else begin
      events[7:0]       <= events_or(input_errors);
      events[ERR_EGR]   <= |egress_errors;
      events[ERR_SOS]   <= sos_error;
      events[ERR_PERM]  <= perm_error;
      events[ERR_SLICE] <= (expired_seen != {SLICES{abort_delay[1]}});
      events[ERR_AHB]   <= ahb_error;

      drops_seen <= input_drops;
      drop_sum   <= drops_total(drops_seen);

      // The mirror aborts in cycle 13 of a slot and the slices report expiry
      // in cycle 16, so the mirror is delayed to meet the slice pulses.
      abort_seen   <= |input_aborts;
      abort_delay  <= {abort_delay[0], abort_seen};
      expired_seen <= lock_expired;
    end
  end

  assign drops_added = {1'b0, drops} + {11'd0, drop_sum};

  always_ff @(posedge clk) begin
    if (reset) begin
      drops <= 16'd0;
    end else if (write_done & ~request_addr[11] & (request_addr[4:2] == REG_DROPS)) begin
      drops <= {10'd0, drop_sum};
    end else if (drops_added[16]) begin
      drops <= 16'hFFFF;
    end else begin
      drops <= drops_added[15:0];
    end
  end

  function automatic logic [7:0] events_or(input logic [8*PORTS-1:0] vector);
    logic [7:0] result;
    result = 8'd0;
    for (int p = 0; p < PORTS; p++) begin
      result = result | vector[8*p +: 8];
    end
    return result;
  endfunction

  function automatic logic [5:0] drops_total(input logic [2*PORTS-1:0] vector);
    logic [5:0] result;
    result = 6'd0;
    for (int p = 0; p < PORTS; p++) begin
      result = result + {4'd0, vector[2*p +: 2]};
    end
    return result;
  endfunction

endmodule
