// ============================================================================
// sf_slot_timer.sv  Slot strobes of one slice quarter
// ============================================================================

module sf_slot_timer
  import sf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_start,

  // Cell stores
  output logic       read_window,
  output logic [1:0] read_word,
  output logic       serial_load,
  output logic [1:0] beat_lane,

  // Switch elements
  output logic       select_load_spread,
  output logic       select_load_route,
  output logic       select_load_output,
  output logic       lock_update,
  output logic       beat_run,
  output logic       beat_first
);

  // Keep is set on each process so that synthesis cannot merge the equal
  // copies of the four quarters. Yosys ignores keep on a variable here.

  // Cycle c of the slot holds count c-1, held at 31 once the slot has passed
  logic [4:0] slot_count;
  logic [3:0] beat_number;

  // Set when a slot follows the previous one directly, whose word 3 then moves to the serializer at count 0
  logic back_to_back;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_to_back <= 1'b0;
    end else if (slot_start) begin
      back_to_back <= slot_count == 5'd15;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 5'd31;
    end else if (slot_start) begin
      slot_count <= '0;
    end else if (slot_count != 5'd31) begin
      slot_count <= slot_count + 5'd1;
    end
  end

  // SRAM reads in cycles 1 to 16
  assign read_window = ~slot_count[4];
  assign read_word = slot_count[3:2];

  // Strobes are registered one cycle ahead of the edge that uses them
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_load_spread <= 1'b0;
      select_load_route <= 1'b0;
      select_load_output <= 1'b0;
      serial_load <= 1'b0;
      lock_update <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      select_load_spread <= slot_count == 5'd4;
      select_load_route <= slot_count == 5'd6;
      select_load_output <= slot_count == 5'd8;
      serial_load <= ((slot_count[1:0] == 2'd0) & (slot_count <= 5'd16) & (slot_count != 5'd0)) | ((slot_count == 5'd0) & back_to_back);
      lock_update <= slot_count == 5'd13;
      beat_first <= slot_count == 5'd9;
    end
  end

  // Beat window of the outputs, which runs into the next slot
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_run <= 1'b0;
    end else if (slot_count == 5'd9) begin
      beat_run <= 1'b1;
    end else if (beat_number == 4'(BEATS - 1)) begin
      beat_run <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (slot_count == 5'd9) begin
      beat_number <= '0;
    end else if (beat_run) begin
      beat_number <= beat_number + 4'd1;
    end
  end

  // Lane counter runs on into the next slot, which may start at any later cycle
  (* keep *)
  always_ff @(posedge clk) begin
    if (slot_count == 5'd5) begin
      beat_lane <= '0;
    end else begin
      beat_lane <= beat_lane + 2'd1;
    end
  end

endmodule
