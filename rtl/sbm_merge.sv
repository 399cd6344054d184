// The merge puts landed blocks and on-chip segments onto segment out, keeping
// each queue in order. A landed block may go once all its beats have landed, the
// previous block of its queue has left and no segment of its queue waits on the
// on-chip path. Overdue blocks go first by age, then the earliest deadline, and
// the next block is chosen while the current one is read, so reads run across
// block boundaries. Until it becomes the head, the next block gives way to any
// block that ranks ahead of it. The output register alternates between the landing read FIFO
// and the on-chip FIFO, and takes only landing segments while the one at the head
// belongs to an overdue block.
module sbm_merge
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     link_valid,
  input  logic [LAND_BITS-1:0]     link_slot,
  input  logic [DEADLINE_BITS-1:0] link_deadline,

  input  logic [LAND_SLOTS-1:0]                    slot_full,
  input  logic [LAND_SLOTS-1:0]                    slot_pending,
  input  logic [LAND_SLOTS-1:0]                    slot_overdue,
  input  logic [LAND_SLOTS-1:0][LAND_BITS-1:0]     slot_pred,
  input  logic [LAND_SLOTS-1:0][QUEUE_BITS-1:0]    slot_queue,
  input  logic [LAND_SLOTS-1:0][SEQ_BITS-1:0]      slot_seq,
  input  logic [LAND_SLOTS-1:0][SLOT_BITS-1:0]     slot_dram,
  input  logic [LAND_SLOTS-1:0][COUNT_BITS-1:0]    slot_count,
  input  logic [LAND_SLOTS-1:0][DEADLINE_BITS-1:0] slot_deadline,

  output logic                     read_valid,
  output logic [LAND_BITS-1:0]     read_slot,
  output logic [4:0]               read_index,
  input  logic [SEG_BITS-1:0]      read_data,
  output logic                     finish_valid,
  output logic [LAND_BITS-1:0]     finish_slot,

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

  localparam int READ_DEPTH = 4;

  // on-chip FIFO
  logic                  onchip_push;
  logic                  onchip_pop;
  logic [1:0]            onchip_entry_valid;
  logic                  onchip_write_pointer;
  logic                  onchip_read_pointer;
  logic [SEG_BITS-1:0]   onchip_entry_data [2];
  logic [QUEUE_BITS-1:0] onchip_entry_queue [2];
  logic                  onchip_avail;
  logic [1:0]            onchip_used;

  assign onchip_push = onchip_valid & onchip_ready;
  assign onchip_avail = onchip_entry_valid[onchip_read_pointer];
  assign onchip_used = 2'(onchip_entry_valid[0]) + 2'(onchip_entry_valid[1]) + 2'(onchip_push) - 2'(onchip_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      onchip_entry_valid <= '0;
      onchip_write_pointer <= 1'b0;
      onchip_read_pointer <= 1'b0;
      onchip_ready <= 1'b0;
    end else begin
      if (onchip_pop) begin
        onchip_entry_valid[onchip_read_pointer] <= 1'b0;
        onchip_read_pointer <= ~onchip_read_pointer;
      end
      if (onchip_push) begin
        onchip_entry_valid[onchip_write_pointer] <= 1'b1;
        onchip_write_pointer <= ~onchip_write_pointer;
      end
      onchip_ready <= onchip_used <= 2'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_onchip
    logic                  entry_clk;
    logic [SEG_BITS-1:0]   data;
    logic [QUEUE_BITS-1:0] queue;

    sbm_clock_gate u_gate (
      .clk        (clk),
      .enable     (onchip_push && onchip_write_pointer == 1'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= onchip_data;
      queue <= onchip_queue;
    end

    assign onchip_entry_data[k] = data;
    assign onchip_entry_queue[k] = queue;
  end

  // queues held back by the on-chip path
  logic [LAND_SLOTS-1:0] onchip_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      onchip_block <= '0;
    end else begin
      for (int s = 0; s < LAND_SLOTS; s++) begin
        onchip_block[s] <= (onchip_valid && onchip_queue == slot_queue[s])
                         | (onchip_entry_valid[0] && onchip_entry_queue[0] == slot_queue[s])
                         | (onchip_entry_valid[1] && onchip_entry_queue[1] == slot_queue[s]);
      end
    end
  end

  // Order matrices, written in the linking step. older[j][i] is set when slot
  // j was assigned before slot i, earlier[j][i] when its deadline is no later.
  // A deadline pair is compared once, while both are less than half the range
  // ahead, so the wrap-around compare holds.
  logic [LAND_SLOTS-1:0] older [LAND_SLOTS];
  logic [LAND_SLOTS-1:0] earlier [LAND_SLOTS];
  logic [LAND_SLOTS-1:0] due_first;

  always_comb begin
    for (int j = 0; j < LAND_SLOTS; j++) begin
      logic [DEADLINE_BITS-1:0] gap;
      gap = link_deadline - slot_deadline[j];
      due_first[j] = ~gap[DEADLINE_BITS-1];
    end
  end

  for (genvar r = 0; r < LAND_SLOTS; r++) begin : g_order
    logic [LAND_SLOTS-1:0] older_row;
    logic [LAND_SLOTS-1:0] earlier_row;

    always_ff @(posedge clk) begin
      if (link_valid && link_slot == LAND_BITS'(r)) begin
        older_row <= '0;
        earlier_row <= ~due_first;
      end else if (link_valid) begin
        older_row[link_slot] <= 1'b1;
        earlier_row[link_slot] <= due_first[r];
      end
    end

    assign older[r] = older_row;
    assign earlier[r] = earlier_row;
  end

  // head block being read and the next one, chosen ahead
  logic                  head_valid;
  logic [LAND_BITS-1:0]  head_slot;
  logic [4:0]            head_index;
  logic [4:0]            head_last;
  logic [QUEUE_BITS-1:0] head_queue;
  logic [COUNT_BITS-1:0] head_count;
  logic                  next_valid;
  logic [LAND_BITS-1:0]  next_slot;

  // deliverable blocks
  logic [LAND_SLOTS-1:0] candidate;
  logic [LAND_SLOTS-1:0] win;
  logic                  choice_valid;
  logic [LAND_BITS-1:0]  choice_slot;

  always_comb begin
    for (int i = 0; i < LAND_SLOTS; i++) begin
      logic follows_head;
      follows_head = head_valid & (slot_pred[i] == head_slot);
      candidate[i] = slot_full[i]
                   & ~onchip_block[i]
                   & (~slot_pending[i] | follows_head)
                   & ~(head_valid & (head_slot == LAND_BITS'(i)))
                   & ~(next_valid & (next_slot == LAND_BITS'(i)));
    end
  end

  // rank: overdue first by age, then by deadline
  always_comb begin
    choice_slot = '0;
    for (int i = 0; i < LAND_SLOTS; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < LAND_SLOTS; j++) begin
        logic ahead;
        if (slot_overdue[j]) begin
          ahead = ~slot_overdue[i] | older[j][i];
        end else begin
          ahead = ~slot_overdue[i] & earlier[j][i];
        end
        if (j != i) begin
          beaten = beaten | (candidate[j] & ahead);
        end
      end
      win[i] = candidate[i] & ~beaten;
      if (win[i]) begin
        choice_slot = LAND_BITS'(i);
      end
    end
    choice_valid = |win;
  end

  // The choice excludes the next block, so it replaces it when it ranks ahead
  logic [LAND_SLOTS-1:0] beats_next;
  logic                  replace_next;

  always_comb begin
    for (int j = 0; j < LAND_SLOTS; j++) begin
      if (slot_overdue[j]) begin
        beats_next[j] = ~slot_overdue[next_slot] | older[j][next_slot];
      end else begin
        beats_next[j] = ~slot_overdue[next_slot] & earlier[j][next_slot];
      end
    end
  end

  assign replace_next = |(win & beats_next);

  // landing reads
  logic [2:0] read_reserved;
  logic       release_free;
  logic       head_at_last;
  logic       head_free;
  logic       take_land;

  assign release_free = ~release_valid | release_ready;
  assign head_at_last = head_index == head_last;
  assign read_valid = head_valid & (read_reserved < 3'(READ_DEPTH)) & (~head_at_last | release_free);
  assign read_slot = head_slot;
  assign read_index = head_index;
  assign finish_valid = read_valid & head_at_last;
  assign finish_slot = head_slot;
  assign head_free = ~head_valid | finish_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      read_reserved <= '0;
    end else begin
      if (head_free) begin
        head_valid <= next_valid;
      end
      if (head_free || !next_valid) begin
        next_valid <= choice_valid;
      end
      read_reserved <= read_reserved + 3'(read_valid) - 3'(take_land);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_slot <= next_slot;
      head_index <= '0;
      head_last <= 5'(slot_count[next_slot] - 1'b1);
      head_queue <= slot_queue[next_slot];
      head_count <= slot_count[next_slot];
    end else if (read_valid) begin
      head_index <= head_index + 5'd1;
    end
    if (head_free || !next_valid || replace_next) begin
      next_slot <= choice_slot;
    end
  end

  // slot release to the tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else if (finish_valid) begin
      release_valid <= 1'b1;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      release_slot <= slot_dram[head_slot];
      release_queue <= head_queue;
      release_seq <= slot_seq[head_slot];
    end
  end

  // segment tags alongside the macro read
  logic                  tag_valid [2];
  logic [QUEUE_BITS-1:0] tag_queue [2];
  logic                  tag_last [2];
  logic [COUNT_BITS-1:0] tag_count [2];
  logic                  tag_urgent [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= read_valid;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_queue[0] <= head_queue;
    tag_last[0] <= head_at_last;
    tag_count[0] <= head_count;
    tag_urgent[0] <= slot_overdue[head_slot];
    tag_queue[1] <= tag_queue[0];
    tag_last[1] <= tag_last[0];
    tag_count[1] <= tag_count[0];
    tag_urgent[1] <= tag_urgent[0];
  end

  // read FIFO, the first register after the macros
  logic [1:0]            read_write_pointer;
  logic [1:0]            read_read_pointer;
  logic [2:0]            read_used;
  logic [SEG_BITS-1:0]   read_entry_data [READ_DEPTH];
  logic [QUEUE_BITS-1:0] read_entry_queue [READ_DEPTH];
  logic                  read_entry_last [READ_DEPTH];
  logic [COUNT_BITS-1:0] read_entry_count [READ_DEPTH];
  logic                  read_entry_urgent [READ_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_write_pointer <= '0;
      read_read_pointer <= '0;
      read_used <= '0;
    end else begin
      if (tag_valid[1]) begin
        read_write_pointer <= read_write_pointer + 2'd1;
      end
      if (take_land) begin
        read_read_pointer <= read_read_pointer + 2'd1;
      end
      read_used <= read_used + 3'(tag_valid[1]) - 3'(take_land);
    end
  end

  for (genvar k = 0; k < READ_DEPTH; k++) begin : g_read
    logic                  entry_clk;
    logic [SEG_BITS-1:0]   data;
    logic [QUEUE_BITS-1:0] queue;
    logic                  last;
    logic [COUNT_BITS-1:0] count;
    logic                  urgent;

    sbm_clock_gate u_gate (
      .clk        (clk),
      .enable     (tag_valid[1] && read_write_pointer == 2'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      queue <= tag_queue[1];
      last <= tag_last[1];
      count <= tag_count[1];
      urgent <= tag_urgent[1];
    end

    assign read_entry_data[k] = data;
    assign read_entry_queue[k] = queue;
    assign read_entry_last[k] = last;
    assign read_entry_count[k] = count;
    assign read_entry_urgent[k] = urgent;
  end

  // output register choice
  logic out_free;
  logic depart_free;
  logic land_ok;
  logic prefer_land;
  logic take_onchip;
  logic turn_land;

  assign out_free = ~out_valid | out_ready;
  assign depart_free = ~depart_valid | depart_ready;
  assign land_ok = (read_used != '0) & (~read_entry_last[read_read_pointer] | depart_free);
  assign prefer_land = land_ok & (~onchip_avail | turn_land | read_entry_urgent[read_read_pointer]);
  assign take_land = out_free & prefer_land;
  assign take_onchip = out_free & onchip_avail & ~prefer_land;
  assign onchip_pop = take_onchip;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      turn_land <= 1'b0;
    end else begin
      if (take_land || take_onchip) begin
        out_valid <= 1'b1;
        turn_land <= take_onchip;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  logic out_clk;

  sbm_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (take_land | take_onchip),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (take_land) begin
      out_data <= read_entry_data[read_read_pointer];
      out_queue <= read_entry_queue[read_read_pointer];
    end else begin
      out_data <= onchip_entry_data[onchip_read_pointer];
      out_queue <= onchip_entry_queue[onchip_read_pointer];
    end
    out_spilled <= take_land;
  end

  // departure to admission, with the block's last segment
  always_ff @(posedge clk) begin
    if (rst) begin
      depart_valid <= 1'b0;
    end else if (take_land && read_entry_last[read_read_pointer]) begin
      depart_valid <= 1'b1;
    end else if (depart_ready) begin
      depart_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_land && read_entry_last[read_read_pointer]) begin
      depart_queue <= read_entry_queue[read_read_pointer];
      depart_count <= read_entry_count[read_read_pointer];
    end
  end

endmodule
