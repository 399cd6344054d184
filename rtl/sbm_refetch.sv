// Refetch side: trackers, landing buffer and in-order merge. A pick takes a
// free tracker and a free landing slot in the same cycle. The tracker reads its
// block with its own index as ARID and is free again at the last R beat, while
// the block stays in its landing slot until the merge has delivered it.
module sbm_refetch
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [19:0]              spill_base,
  input  logic [DEADLINE_BITS-1:0] now,

  input  logic                     pick_valid,
  output logic                     pick_ready,
  input  logic [SLOT_BITS-1:0]     pick_slot,
  input  logic [QUEUE_BITS-1:0]    pick_queue,
  input  logic [SEQ_BITS-1:0]      pick_seq,
  input  logic [COUNT_BITS-1:0]    pick_count,
  input  logic [DEADLINE_BITS-1:0] pick_deadline,
  input  logic                     pick_overdue,

  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [ADDR_BITS-1:0]     ar_addr,
  output logic [TRACKER_BITS-1:0]  ar_id,
  output logic [7:0]               ar_len,
  input  logic                     ar_taken,
  input  logic [TRACKER_BITS-1:0]  ar_taken_id,

  input  logic                     r_valid,
  output logic                     r_ready,
  input  logic [SEG_BITS-1:0]      r_data,
  input  logic [TRACKER_BITS-1:0]  r_id,
  input  logic [1:0]               r_resp,
  // Beats are counted against ARLEN, so RLAST carries nothing new.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     r_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     stray_r,
  output logic                     rresp_error,

  input  logic                     onchip_valid,
  output logic                     onchip_ready,
  input  logic [SEG_BITS-1:0]      onchip_data,
  input  logic [QUEUE_BITS-1:0]    onchip_queue,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [SEG_BITS-1:0]      out_data,
  output logic [QUEUE_BITS-1:0]    out_queue,
  output logic                     out_spilled,

  output logic                     depart_valid,
  input  logic                     depart_ready,
  output logic [QUEUE_BITS-1:0]    depart_queue,
  output logic [COUNT_BITS-1:0]    depart_count,

  output logic                     release_valid,
  input  logic                     release_ready,
  output logic [SLOT_BITS-1:0]     release_slot,
  output logic [QUEUE_BITS-1:0]    release_queue,
  output logic [SEQ_BITS-1:0]      release_seq
);

  // tracker and landing slot for the next pick, lowest free index of each
  logic [TRACKERS-1:0]      tracker_busy;
  logic [TRACKERS-1:0]      tracker_request;
  logic [TRACKERS-1:0]      tracker_outstanding;
  logic [SLOT_BITS-1:0]     tracker_slot [TRACKERS];
  logic [4:0]               tracker_last_index [TRACKERS];
  logic [LAND_BITS-1:0]     tracker_land [TRACKERS];
  logic [4:0]               tracker_beat_index [TRACKERS];
  logic [LAND_SLOTS-1:0]    slot_valid;
  logic [TRACKERS-1:0]      tracker_first;
  logic [LAND_SLOTS-1:0]    slot_first;
  logic [LAND_BITS-1:0]     free_slot;
  logic                     running;
  logic                     pick_take;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int t = 0; t < TRACKERS; t++) begin
      tracker_first[t] = ~tracker_busy[t] & ~seen;
      seen = seen | ~tracker_busy[t];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    free_slot = '0;
    for (int s = 0; s < LAND_SLOTS; s++) begin
      slot_first[s] = ~slot_valid[s] & ~seen;
      seen = seen | ~slot_valid[s];
      if (slot_first[s]) begin
        free_slot = LAND_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign pick_ready = running & ~(&tracker_busy) & ~(&slot_valid);
  assign pick_take = pick_valid & pick_ready;

  // R beat lookup by ARID
  logic                 beat_take;
  logic                 beat_hit;
  logic [LAND_BITS-1:0] beat_land;
  logic [4:0]           beat_index;

  assign beat_take = r_valid & r_ready;

  always_comb begin
    beat_hit = 1'b0;
    beat_land = '0;
    beat_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (r_id == TRACKER_BITS'(t)) begin
        beat_hit = tracker_outstanding[t];
        beat_land = tracker_land[t];
        beat_index = tracker_beat_index[t];
      end
    end
  end

  // AR arbiter: lowest requesting index into the AR register
  logic                    ar_load;
  logic [TRACKER_BITS-1:0] ar_winner;
  logic                    ar_any;

  always_comb begin
    ar_winner = '0;
    ar_any = 1'b0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (tracker_request[t]) begin
        ar_winner = TRACKER_BITS'(t);
        ar_any = 1'b1;
      end
    end
  end

  assign ar_load = ar_any & (~ar_valid | ar_ready);

  // trackers
  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    sbm_tracker u_tracker (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (pick_take & tracker_first[t]),
      .start_slot (pick_slot),
      .start_last (5'(pick_count - 1'b1)),
      .start_land (free_slot),
      .grant      (ar_load && ar_winner == TRACKER_BITS'(t)),
      .accepted   (ar_taken && ar_taken_id == TRACKER_BITS'(t)),
      .beat       (beat_take && r_id == TRACKER_BITS'(t) && tracker_outstanding[t]),
      .busy       (tracker_busy[t]),
      .request    (tracker_request[t]),
      .outstanding(tracker_outstanding[t]),
      .slot       (tracker_slot[t]),
      .last_index (tracker_last_index[t]),
      .land       (tracker_land[t]),
      .beat_index (tracker_beat_index[t])
    );
  end

  // AR register
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  logic ar_clk;

  sbm_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_load),
    .test_enable(scan_en),
    .gated_clk  (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= {spill_base, tracker_slot[ar_winner], 11'b0};
    ar_id <= ar_winner;
    ar_len <= 8'(tracker_last_index[ar_winner]);
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      stray_r <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      stray_r <= beat_take & ~beat_hit;
      rresp_error <= beat_take & (r_resp != 2'b00);
    end
  end

  // landing buffer
  logic                                    link_valid;
  logic [LAND_BITS-1:0]                    link_slot;
  logic [DEADLINE_BITS-1:0]                link_deadline;
  logic                                    read_valid;
  logic [LAND_BITS-1:0]                    read_slot;
  logic [4:0]                              read_index;
  logic [SEG_BITS-1:0]                     read_data;
  logic                                    finish_valid;
  logic [LAND_BITS-1:0]                    finish_slot;
  logic [LAND_SLOTS-1:0]                   slot_full;
  logic [LAND_SLOTS-1:0]                   slot_pending;
  logic [LAND_SLOTS-1:0]                   slot_overdue;
  logic [LAND_SLOTS-1:0][LAND_BITS-1:0]     slot_pred;
  logic [LAND_SLOTS-1:0][QUEUE_BITS-1:0]    slot_queue;
  logic [LAND_SLOTS-1:0][SEQ_BITS-1:0]      slot_seq;
  logic [LAND_SLOTS-1:0][SLOT_BITS-1:0]     slot_dram;
  logic [LAND_SLOTS-1:0][COUNT_BITS-1:0]    slot_count;
  logic [LAND_SLOTS-1:0][DEADLINE_BITS-1:0] slot_deadline;

  sbm_landing u_landing (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .now            (now),
    .assign_valid   (pick_take),
    .assign_select  ({LAND_SLOTS{pick_take}} & slot_first),
    .assign_slot    (free_slot),
    .assign_queue   (pick_queue),
    .assign_seq     (pick_seq),
    .assign_dram    (pick_slot),
    .assign_count   (pick_count),
    .assign_deadline(pick_deadline),
    .assign_overdue (pick_overdue),
    .link_valid     (link_valid),
    .link_slot      (link_slot),
    .link_deadline  (link_deadline),
    .beat_valid     (beat_take & beat_hit),
    .beat_bank      (beat_index[0]),
    .beat_row       ({beat_land, beat_index[4:1]}),
    .beat_data      (r_data),
    .beat_ready     (r_ready),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_index     (read_index),
    .read_data      (read_data),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .slot_valid     (slot_valid),
    .slot_full      (slot_full),
    .slot_pending   (slot_pending),
    .slot_overdue   (slot_overdue),
    .slot_pred      (slot_pred),
    .slot_queue     (slot_queue),
    .slot_seq       (slot_seq),
    .slot_dram      (slot_dram),
    .slot_count     (slot_count),
    .slot_deadline  (slot_deadline)
  );

  // merge
  sbm_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_slot    (link_slot),
    .link_deadline(link_deadline),
    .slot_full    (slot_full),
    .slot_pending (slot_pending),
    .slot_overdue (slot_overdue),
    .slot_pred    (slot_pred),
    .slot_queue   (slot_queue),
    .slot_seq     (slot_seq),
    .slot_dram    (slot_dram),
    .slot_count   (slot_count),
    .slot_deadline(slot_deadline),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .read_data    (read_data),
    .finish_valid (finish_valid),
    .finish_slot  (finish_slot),
    .onchip_valid (onchip_valid),
    .onchip_ready (onchip_ready),
    .onchip_data  (onchip_data),
    .onchip_queue (onchip_queue),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_queue    (out_queue),
    .out_spilled  (out_spilled),
    .depart_valid (depart_valid),
    .depart_ready (depart_ready),
    .depart_queue (depart_queue),
    .depart_count (depart_count),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_slot (release_slot),
    .release_queue(release_queue),
    .release_seq  (release_seq)
  );

endmodule
