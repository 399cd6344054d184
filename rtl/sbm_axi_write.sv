// AXI write engine. Every staged segment goes out as one AW and one W beat.
// Writes are counted rather than queued: a close marker records the number
// of writes issued before it and commits once that many B responses are back,
// which keeps it behind every earlier write because all writes share one ID.
module sbm_axi_write
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [19:0]              spill_base,

  input  logic                     entry_valid,
  output logic                     entry_ready,
  input  logic                     entry_has_data,
  input  logic                     entry_marker,
  input  logic [SLOT_BITS-1:0]     entry_slot,
  input  logic [4:0]               entry_index,
  input  logic [QUEUE_BITS-1:0]    entry_queue,
  input  logic [SEQ_BITS-1:0]      entry_seq,
  input  logic [COUNT_BITS-1:0]    entry_count,
  input  logic [DEADLINE_BITS-1:0] entry_deadline,
  input  logic [SEG_BITS-1:0]      entry_data,

  output logic                     aw_valid,
  input  logic                     aw_ready,
  output logic [ADDR_BITS-1:0]     aw_addr,
  output logic                     w_valid,
  input  logic                     w_ready,
  output logic [SEG_BITS-1:0]      w_data,
  input  logic                     aw_taken,
  input  logic                     w_taken,
  input  logic                     b_valid,
  output logic                     b_ready,
  input  logic [1:0]               b_resp,

  output logic                     commit_valid,
  input  logic                     commit_ready,
  output logic [SLOT_BITS-1:0]     commit_slot,
  output logic [QUEUE_BITS-1:0]    commit_queue,
  output logic [SEQ_BITS-1:0]      commit_seq,
  output logic [COUNT_BITS-1:0]    commit_count,
  output logic [DEADLINE_BITS-1:0] commit_deadline,

  output logic                     stray_b,
  output logic                     bresp_error
);

  localparam int MARKERS = 32;
  localparam int MARKER_PTR_BITS = $clog2(MARKERS);
  localparam int COUNTER_BITS = 11;
  localparam int MARKER_BITS = SLOT_BITS + QUEUE_BITS + SEQ_BITS + COUNT_BITS + DEADLINE_BITS + COUNTER_BITS;

  // Write and response counts. Writes stop near 1024 unanswered, or when the
  // oldest marker lies near 1024 writes back, so every stamp compare stays
  // inside half the counter range. The limit is registered with a margin of
  // two writes, and a write already offered keeps its valid.
  logic [COUNTER_BITS-1:0] issued;
  logic [COUNTER_BITS-1:0] answered;
  logic [COUNTER_BITS-1:0] outstanding;
  logic [COUNTER_BITS-1:0] head_age;
  logic                    issue_room;
  logic                    room_left;
  logic                    offered;

  // marker queue
  logic [MARKER_BITS-1:0]       marker_entry [MARKERS];
  logic [MARKER_PTR_BITS:0]     marker_level;
  logic [MARKER_PTR_BITS-1:0]   marker_head;
  logic [MARKER_PTR_BITS-1:0]   marker_tail;
  logic                         marker_room;
  logic                         marker_push;
  logic                         marker_pop;

  assign marker_room = marker_level != (MARKER_PTR_BITS+1)'(MARKERS);

  // AW and W of one entry may be accepted in different cycles
  logic aw_done;
  logic w_done;
  logic entry_ok;
  logic entry_sent;
  logic entry_take;
  logic write_take;

  assign entry_ok = entry_valid & (~entry_marker | marker_room);
  assign aw_valid = entry_ok & entry_has_data & issue_room & ~aw_done;
  assign w_valid = entry_ok & entry_has_data & issue_room & ~w_done;
  assign aw_addr = {spill_base, entry_slot, entry_index, 6'b0};
  assign w_data = entry_data;
  assign entry_sent = (aw_done | aw_ready) & (w_done | w_ready) & issue_room;
  assign entry_ready = (~entry_marker | marker_room) & (~entry_has_data | entry_sent);
  assign entry_take = entry_valid & entry_ready;
  assign write_take = entry_take & entry_has_data;
  assign marker_push = entry_take & entry_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_done <= 1'b0;
      w_done <= 1'b0;
    end else if (entry_take) begin
      aw_done <= 1'b0;
      w_done <= 1'b0;
    end else begin
      aw_done <= aw_done | (aw_valid & aw_ready);
      w_done <= w_done | (w_valid & w_ready);
    end
  end

  // Writes at the pins. A write is outstanding from the later of its AW and
  // W handshakes (aw_taken and w_taken, one cycle after the pins) until its B.
  // The two handshake counts differ by at most the two entries of a port
  // stage, so each lead counter holds it, and at most one is non-zero.
  logic [1:0]              aw_lead;
  logic [1:0]              w_lead;
  logic [2:0]              aw_seen;
  logic [2:0]              w_seen;
  logic                    pin_pair;
  logic [COUNTER_BITS-1:0] pin_written;

  assign aw_seen = {1'b0, aw_lead} + 3'(aw_taken);
  assign w_seen = {1'b0, w_lead} + 3'(w_taken);
  assign pin_pair = (aw_seen != '0) & (w_seen != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_lead <= '0;
      w_lead <= '0;
      pin_written <= '0;
    end else begin
      aw_lead <= 2'(aw_seen - 3'(pin_pair));
      w_lead <= 2'(w_seen - 3'(pin_pair));
      pin_written <= pin_written + COUNTER_BITS'(pin_pair);
    end
  end

  // B responses, in order under the one write ID. A B with no write
  // outstanding at the pins is stray. Every BRESP other than OKAY counts as
  // an error, stray or not.
  logic b_stray;
  logic b_matched;

  assign b_ready = 1'b1;
  assign b_stray = pin_written == answered;
  assign b_matched = b_valid & ~b_stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      answered <= '0;
      stray_b <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      issued <= issued + COUNTER_BITS'(write_take);
      answered <= answered + COUNTER_BITS'(b_matched);
      stray_b <= b_valid & b_stray;
      bresp_error <= b_valid & (b_resp != 2'b00);
    end
  end

  // marker entries record the write count at their place in the stream
  logic [COUNTER_BITS-1:0] marker_stamp;

  assign marker_stamp = issued + COUNTER_BITS'(write_take);

  for (genvar m = 0; m < MARKERS; m++) begin : g_marker
    logic marker_clk;

    sbm_clock_gate u_gate (
      .clk        (clk),
      .enable     (marker_push & (marker_tail == MARKER_PTR_BITS'(m))),
      .test_enable(scan_en),
      .gated_clk  (marker_clk)
    );

    logic [MARKER_BITS-1:0] value;

    always_ff @(posedge marker_clk) begin
      value <= {entry_slot, entry_queue, entry_seq, entry_count, entry_deadline, marker_stamp};
    end

    assign marker_entry[m] = value;
  end

  // head commits once every write before it is answered
  logic [SLOT_BITS-1:0]     head_slot;
  logic [QUEUE_BITS-1:0]    head_queue;
  logic [SEQ_BITS-1:0]      head_seq;
  logic [COUNT_BITS-1:0]    head_count;
  logic [DEADLINE_BITS-1:0] head_deadline;
  logic [COUNTER_BITS-1:0]  head_stamp;
  logic [COUNTER_BITS-1:0]  head_remaining;
  logic                     head_answered;

  assign {head_slot, head_queue, head_seq, head_count, head_deadline, head_stamp} = marker_entry[marker_head];
  assign head_remaining = head_stamp - answered;
  assign head_age = issued - head_stamp;
  assign outstanding = issued - answered;
  assign issue_room = room_left | offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_left <= 1'b0;
      offered <= 1'b0;
    end else begin
      room_left <= (outstanding < COUNTER_BITS'(1022)) & ((marker_level == '0) | (head_age < COUNTER_BITS'(1022)));
      offered <= (offered | aw_valid | w_valid) & ~entry_take;
    end
  end
  assign head_answered = (head_remaining == '0) | head_remaining[COUNTER_BITS-1];
  assign marker_pop = (marker_level != '0) & head_answered & (~commit_valid | commit_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_level <= '0;
      marker_head <= '0;
      marker_tail <= '0;
      commit_valid <= 1'b0;
    end else begin
      marker_level <= marker_level + (MARKER_PTR_BITS+1)'(marker_push) - (MARKER_PTR_BITS+1)'(marker_pop);
      marker_head <= marker_head + MARKER_PTR_BITS'(marker_pop);
      marker_tail <= marker_tail + MARKER_PTR_BITS'(marker_push);
      commit_valid <= marker_pop | (commit_valid & ~commit_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (marker_pop) begin
      commit_slot <= head_slot;
      commit_queue <= head_queue;
      commit_seq <= head_seq;
      commit_count <= head_count;
      commit_deadline <= head_deadline;
    end
  end

endmodule
