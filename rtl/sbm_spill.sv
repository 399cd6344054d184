// Spill side: admission, spill staging and the AXI write engine
module sbm_spill
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     spill_enable,
  input  logic [19:0]              spill_base,
  input  logic [DEADLINE_BITS-1:0] close_horizon,
  output logic [DEADLINE_BITS-1:0] now,
  output logic                     spill_idle,
  output logic [9:0]               slots_used,
  output logic                     stray_b,
  output logic                     bresp_error,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [SEG_BITS-1:0]      in_data,
  input  logic [QUEUE_BITS-1:0]    in_queue,
  input  logic                     in_lossless,
  input  logic [DEADLINE_BITS-1:0] in_deadline,
  input  logic                     in_pressure,
  output logic                     accepting,
  output logic [QUEUES-1:0]        hold,

  output logic                     onchip_valid,
  input  logic                     onchip_ready,
  output logic [SEG_BITS-1:0]      onchip_data,
  output logic [QUEUE_BITS-1:0]    onchip_queue,

  input  logic                     depart_valid,
  output logic                     depart_ready,
  input  logic [QUEUE_BITS-1:0]    depart_queue,
  input  logic [COUNT_BITS-1:0]    depart_count,

  input  logic                     free_valid,
  input  logic [SLOT_BITS-1:0]     free_slot,

  output logic                     commit_valid,
  input  logic                     commit_ready,
  output logic [SLOT_BITS-1:0]     commit_slot,
  output logic [QUEUE_BITS-1:0]    commit_queue,
  output logic [SEQ_BITS-1:0]      commit_seq,
  output logic [COUNT_BITS-1:0]    commit_count,
  output logic [DEADLINE_BITS-1:0] commit_deadline,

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
  input  logic [1:0]               b_resp
);

  // admission to staging
  logic                     push_valid;
  logic                     push_has_data;
  logic                     push_marker;
  logic [SLOT_BITS-1:0]     push_slot;
  logic [4:0]               push_index;
  logic [QUEUE_BITS-1:0]    push_queue;
  logic [SEQ_BITS-1:0]      push_seq;
  logic [DEADLINE_BITS-1:0] push_deadline;
  logic [SEG_BITS-1:0]      push_data;
  logic                     stage_pop;

  sbm_admission u_admission (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .spill_enable (spill_enable),
    .close_horizon(close_horizon),
    .now          (now),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_queue     (in_queue),
    .in_lossless  (in_lossless),
    .in_deadline  (in_deadline),
    .in_pressure  (in_pressure),
    .accepting    (accepting),
    .hold         (hold),
    .onchip_valid (onchip_valid),
    .onchip_ready (onchip_ready),
    .onchip_data  (onchip_data),
    .onchip_queue (onchip_queue),
    .depart_valid (depart_valid),
    .depart_ready (depart_ready),
    .depart_queue (depart_queue),
    .depart_count (depart_count),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .spill_idle   (spill_idle),
    .slots_used   (slots_used),
    .push_valid   (push_valid),
    .push_has_data(push_has_data),
    .push_marker  (push_marker),
    .push_slot    (push_slot),
    .push_index   (push_index),
    .push_queue   (push_queue),
    .push_seq     (push_seq),
    .push_deadline(push_deadline),
    .push_data    (push_data),
    .stage_pop    (stage_pop)
  );

  // staging to AXI write
  logic                     entry_valid;
  logic                     entry_ready;
  logic                     entry_has_data;
  logic                     entry_marker;
  logic [SLOT_BITS-1:0]     entry_slot;
  logic [4:0]               entry_index;
  logic [QUEUE_BITS-1:0]    entry_queue;
  logic [SEQ_BITS-1:0]      entry_seq;
  logic [COUNT_BITS-1:0]    entry_count;
  logic [DEADLINE_BITS-1:0] entry_deadline;
  logic [SEG_BITS-1:0]      entry_data;

  sbm_staging u_staging (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_has_data(push_has_data),
    .push_marker  (push_marker),
    .push_slot    (push_slot),
    .push_index   (push_index),
    .push_queue   (push_queue),
    .push_seq     (push_seq),
    .push_deadline(push_deadline),
    .push_data    (push_data),
    .pop          (stage_pop),
    .out_valid    (entry_valid),
    .out_ready    (entry_ready),
    .out_has_data (entry_has_data),
    .out_marker   (entry_marker),
    .out_slot     (entry_slot),
    .out_index    (entry_index),
    .out_queue    (entry_queue),
    .out_seq      (entry_seq),
    .out_count    (entry_count),
    .out_deadline (entry_deadline),
    .out_data     (entry_data)
  );

  sbm_axi_write u_axi_write (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .spill_base     (spill_base),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_has_data (entry_has_data),
    .entry_marker   (entry_marker),
    .entry_slot     (entry_slot),
    .entry_index    (entry_index),
    .entry_queue    (entry_queue),
    .entry_seq      (entry_seq),
    .entry_count    (entry_count),
    .entry_deadline (entry_deadline),
    .entry_data     (entry_data),
    .aw_valid       (aw_valid),
    .aw_ready       (aw_ready),
    .aw_addr        (aw_addr),
    .w_valid        (w_valid),
    .w_ready        (w_ready),
    .w_data         (w_data),
    .aw_taken       (aw_taken),
    .w_taken        (w_taken),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_resp         (b_resp),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_slot    (commit_slot),
    .commit_queue   (commit_queue),
    .commit_seq     (commit_seq),
    .commit_count   (commit_count),
    .commit_deadline(commit_deadline),
    .stray_b        (stray_b),
    .bresp_error    (bresp_error)
  );

endmodule
