// Refetch window. Up to 32 committed blocks wait here, and we pick the next one to
// fetch: overdue blocks first by age, then the earliest deadline, and the oldest block
// when the wrap-around deadline order has no outright winner. The deadline, age and
// queue relations of every pair of entries are stored when the younger one is
// inserted, so each entry's win is one AND over its row. Eligibility and the winner
// are registered in turn, and the output register offers the latest winner in every
// cycle until the refetch side takes it.
module sbm_window
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [DEADLINE_BITS-1:0] now,

  input  logic                     insert_valid,
  input  logic [SLOT_BITS-1:0]     insert_slot,
  input  logic [QUEUE_BITS-1:0]    insert_queue,
  input  logic [SEQ_BITS-1:0]      insert_seq,
  input  logic [COUNT_BITS-1:0]    insert_count,
  input  logic [DEADLINE_BITS-1:0] insert_deadline,
  output logic                     space,

  output logic                     pick_valid,
  input  logic                     pick_ready,
  output logic [SLOT_BITS-1:0]     pick_slot,
  output logic [QUEUE_BITS-1:0]    pick_queue,
  output logic [SEQ_BITS-1:0]      pick_seq,
  output logic [COUNT_BITS-1:0]    pick_count,
  output logic [DEADLINE_BITS-1:0] pick_deadline,
  output logic                     pick_overdue
);

  localparam int INDEX_BITS = $clog2(WINDOW);

  // lowest clear bit, one AND tree per bit instead of a carry chain
  function automatic logic [WINDOW-1:0] lowest_clear(logic [WINDOW-1:0] used);
    logic [WINDOW-1:0] below;
    for (int i = 0; i < WINDOW; i++) begin
      below = (WINDOW'(1) << i) - 1'b1;
      lowest_clear[i] = ~used[i] & ((used & below) == below);
    end
  endfunction

  // entries
  logic [WINDOW-1:0]        valid;
  logic [WINDOW-1:0]        overdue;
  logic [SLOT_BITS-1:0]     entry_slot [WINDOW];
  logic [QUEUE_BITS-1:0]    entry_queue [WINDOW];
  logic [SEQ_BITS-1:0]      entry_seq [WINDOW];
  logic [COUNT_BITS-1:0]    entry_count [WINDOW];
  logic [DEADLINE_BITS-1:0] entry_deadline [WINDOW];
  logic [WINDOW-1:0]        pick_at;
  logic [WINDOW-1:0]        candidate;
  logic [WINDOW-1:0]        taken;
  logic [WINDOW-1:0]        insert_target;
  logic [WINDOW-1:0]        arrive_at;
  logic                     join_valid;
  logic [WINDOW-1:0]        join_at;
  logic [WINDOW-1:0]        insert_at;
  logic [WINDOW-1:0]        valid_next;

  // A presented pick still competes and still blocks its queue until it is taken,
  // so a block that turns overdue or lands later can replace it, and no younger
  // block of its queue goes first.
  assign candidate = valid;
  assign taken = (pick_valid & pick_ready) ? pick_at : '0;
  assign valid_next = (valid & ~taken) | insert_at;

  // insertion
  // A block arrives in one cycle, when its fields are written and its deadline and
  // queue are compared with every entry, and joins in the next, when the registered
  // compares go into the pair relations and the entry becomes valid. The target entry
  // is chosen a cycle ahead. An entry taken in this cycle is offered one cycle later,
  // which keeps pick_ready out of the choice.
  logic [WINDOW-1:0] occupied;

  assign arrive_at = insert_valid ? insert_target : '0;
  assign insert_at = join_valid ? join_at : '0;
  assign occupied = valid | insert_at | arrive_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      space <= 1'b0;
      insert_target <= WINDOW'(1);
      join_valid <= 1'b0;
    end else begin
      valid <= valid_next;
      space <= ~&occupied;
      insert_target <= lowest_clear(occupied);
      join_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_at <= insert_target;
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic                     entry_clk;
    logic [SLOT_BITS-1:0]     slot;
    logic [QUEUE_BITS-1:0]    queue_id;
    logic [SEQ_BITS-1:0]      seq;
    logic [COUNT_BITS-1:0]    count;
    logic [DEADLINE_BITS-1:0] deadline;

    sbm_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive_at[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= insert_slot;
      queue_id <= insert_queue;
      seq <= insert_seq;
      count <= insert_count;
      deadline <= insert_deadline;
    end

    assign entry_slot[i] = slot;
    assign entry_queue[i] = queue_id;
    assign entry_seq[i] = seq;
    assign entry_count[i] = count;
    assign entry_deadline[i] = deadline;
  end

  // insertion compares
  logic [WINDOW-1:0] earlier;
  logic [WINDOW-1:0] same_queue;

  for (genvar i = 0; i < WINDOW; i++) begin : g_compare
    logic [DEADLINE_BITS-1:0] lead;

    assign lead = entry_deadline[i] - insert_deadline;

    always_ff @(posedge clk) begin
      earlier[i] <= (lead != '0) & ~lead[DEADLINE_BITS-1];
      same_queue[i] <= entry_queue[i] == insert_queue;
    end
  end

  // pair relations
  // Each pair keeps one bit per relation, written when the younger of the two is
  // inserted. Pairs with an empty entry hold stale bits, which candidate masks.
  logic [WINDOW-1:0] sooner [WINDOW];
  logic [WINDOW-1:0] older [WINDOW];
  logic [WINDOW-1:0] blocker [WINDOW];

  for (genvar i = 0; i < WINDOW; i++) begin : g_diagonal
    assign sooner[i][i] = 1'b1;
    assign older[i][i] = 1'b1;
    assign blocker[i][i] = 1'b0;
  end

  for (genvar low = 0; low < WINDOW; low++) begin : g_row
    for (genvar high = low + 1; high < WINDOW; high++) begin : g_pair
      logic low_first;
      logic low_older;
      logic same;

      // Equal deadlines go to the older entry. So does a distance of exactly half the
      // range, which the wrap-around compare cannot order.
      always_ff @(posedge clk) begin
        if (insert_at[low]) begin
          low_first <= earlier[high];
          low_older <= 1'b0;
          same <= same_queue[high];
        end else if (insert_at[high]) begin
          low_first <= ~earlier[low];
          low_older <= 1'b1;
          same <= same_queue[low];
        end
      end

      assign sooner[low][high] = low_first;
      assign sooner[high][low] = ~low_first;
      assign older[low][high] = low_older;
      assign older[high][low] = ~low_older;
      assign blocker[low][high] = same & ~low_older;
      assign blocker[high][low] = same & low_older;
    end
  end

  // overdue scan
  logic [INDEX_BITS-1:0]    scan_index;
  logic [INDEX_BITS-1:0]    scan_check;
  logic                     scan_live;
  logic [DEADLINE_BITS-1:0] scan_deadline;
  logic [DEADLINE_BITS-1:0] scan_late;
  logic                     scan_hit;
  logic [WINDOW-1:0]        scan_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
      scan_live <= 1'b0;
    end else begin
      scan_index <= scan_index + 1'b1;
      scan_live <= valid[scan_index];
    end
  end

  always_ff @(posedge clk) begin
    scan_check <= scan_index;
    scan_deadline <= entry_deadline[scan_index];
  end

  assign scan_late = now - scan_deadline;
  assign scan_hit = scan_live & (scan_late != '0) & ~scan_late[DEADLINE_BITS-1];
  assign scan_mark = {{(WINDOW-1){1'b0}}, scan_hit} << scan_check;

  // An entry inserted at the edge that ends its scan compare takes the insert, since
  // the compare used the previous entry's deadline.
  always_ff @(posedge clk) begin
    overdue <= (overdue | scan_mark) & ~insert_at;
  end

  // eligibility
  logic [WINDOW-1:0] blocked;
  logic [WINDOW-1:0] ready_now;
  logic [WINDOW-1:0] late_now;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] eligible_late;
  logic              any_late;

  for (genvar i = 0; i < WINDOW; i++) begin : g_blocked
    assign blocked[i] = |(candidate & blocker[i]);
  end

  assign ready_now = candidate & ~blocked;
  assign late_now = ready_now & overdue;

  always_ff @(posedge clk) begin
    eligible <= ready_now;
    eligible_late <= late_now;
    any_late <= |late_now;
  end

  // winner
  // This stage sees eligibility one cycle old. An entry that has been taken since can
  // still win here, and the pick register then drops it. Entries inserted since wait
  // a cycle, and no older block of a queue can arrive later.
  logic [WINDOW-1:0] by_age;
  logic [WINDOW-1:0] first_due;
  logic [WINDOW-1:0] first_in;
  logic [WINDOW-1:0] choice;
  logic              win_any;
  logic [WINDOW-1:0] win_at;

  assign by_age = any_late ? eligible_late : eligible;

  for (genvar i = 0; i < WINDOW; i++) begin : g_win
    assign first_due[i] = eligible[i] & (&(~eligible | sooner[i]));
    assign first_in[i] = by_age[i] & (&(~by_age | older[i]));
  end

  // The oldest overdue entry goes first, else the earliest deadline. When no entry
  // wins outright, we pick nothing in that cycle and take the oldest from the next
  // cycle on, which keeps the winner check off the select path.
  logic by_age_only;

  assign choice = (any_late | by_age_only) ? first_in : first_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_any <= 1'b0;
      by_age_only <= 1'b0;
    end else begin
      win_any <= |eligible;
      by_age_only <= ~(|first_due);
    end
  end

  always_ff @(posedge clk) begin
    win_at <= choice;
  end

  // pick register
  // The winner is one cycle old. It is dropped if it has been taken meanwhile or is
  // taken in this cycle, and the stage after next offers the next one.
  logic                     win_live;
  logic                     pick_clk;
  logic [SLOT_BITS-1:0]     chosen_slot;
  logic [QUEUE_BITS-1:0]    chosen_queue;
  logic [SEQ_BITS-1:0]      chosen_seq;
  logic [COUNT_BITS-1:0]    chosen_count;
  logic [DEADLINE_BITS-1:0] chosen_deadline;

  assign win_live = win_any & (|(win_at & valid & ~taken));

  always_comb begin
    chosen_slot = '0;
    chosen_queue = '0;
    chosen_seq = '0;
    chosen_count = '0;
    chosen_deadline = '0;
    for (int i = 0; i < WINDOW; i++) begin
      chosen_slot = chosen_slot | (entry_slot[i] & {SLOT_BITS{win_at[i]}});
      chosen_queue = chosen_queue | (entry_queue[i] & {QUEUE_BITS{win_at[i]}});
      chosen_seq = chosen_seq | (entry_seq[i] & {SEQ_BITS{win_at[i]}});
      chosen_count = chosen_count | (entry_count[i] & {COUNT_BITS{win_at[i]}});
      chosen_deadline = chosen_deadline | (entry_deadline[i] & {DEADLINE_BITS{win_at[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_overdue <= 1'b0;
    end else begin
      pick_valid <= win_live;
      pick_overdue <= win_live & (|(win_at & overdue));
    end
  end

  sbm_clock_gate u_pick_gate (
    .clk        (clk),
    .enable     (win_live),
    .test_enable(scan_en),
    .gated_clk  (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_at <= win_at;
    pick_slot <= chosen_slot;
    pick_queue <= chosen_queue;
    pick_seq <= chosen_seq;
    pick_count <= chosen_count;
    pick_deadline <= chosen_deadline;
  end

endmodule
