// Refetch tracker: one DRAM block read in flight, counted beat by beat
module sbm_tracker
  import sbm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic [4:0]           start_last,
  input  logic [LAND_BITS-1:0] start_land,
  input  logic                 grant,
  input  logic                 accepted,
  input  logic                 beat,
  output logic                 busy,
  output logic                 request,
  output logic                 outstanding,
  output logic [SLOT_BITS-1:0] slot,
  output logic [4:0]           last_index,
  output logic [LAND_BITS-1:0] land,
  output logic [4:0]           beat_index
);

  logic issued;
  logic taken;
  logic last_beat;

  // A beat counts only once the AR has left the pins. Until then a beat on
  // this ID is stray, so it is dropped rather than written to the landing slot.
  assign request = busy & ~issued;
  assign outstanding = busy & taken;
  assign last_beat = beat_index == last_index;

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issued <= 1'b0;
      taken <= 1'b0;
      beat_index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      issued <= 1'b0;
      taken <= 1'b0;
      beat_index <= '0;
    end else begin
      if (grant) begin
        issued <= 1'b1;
      end
      if (accepted) begin
        taken <= 1'b1;
      end
      if (beat) begin
        beat_index <= beat_index + 5'd1;
      end
      if (beat && last_beat) begin
        busy <= 1'b0;
        issued <= 1'b0;
        taken <= 1'b0;
      end
    end
  end

  // block fields
  logic field_clk;

  sbm_clock_gate u_field_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    slot <= start_slot;
    last_index <= start_last;
    land <= start_land;
  end

endmodule
