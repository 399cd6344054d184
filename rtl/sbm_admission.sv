// Admission. Queue q keeps its state in register file q[0], row q[7:1]. An
// arriving segment reads its row as it enters the loop stage, and in that one
// cycle sbm_queue_update decides spill or on-chip and writes the row back.
// Departures and sweep visits use a bank's loop in cycles that no arrival
// takes. Whether the arrival might spill is worked out one cycle earlier from
// the busy vector, so staging space and a free slot are reserved before the
// loop and the loop itself never waits.
module sbm_admission
  import sbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     spill_enable,
  input  logic [DEADLINE_BITS-1:0] close_horizon,
  output logic [DEADLINE_BITS-1:0] now,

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
  output logic                     spill_idle,
  output logic [9:0]               slots_used,

  output logic                     push_valid,
  output logic                     push_has_data,
  output logic                     push_marker,
  output logic [SLOT_BITS-1:0]     push_slot,
  output logic [4:0]               push_index,
  output logic [QUEUE_BITS-1:0]    push_queue,
  output logic [SEQ_BITS-1:0]      push_seq,
  output logic [DEADLINE_BITS-1:0] push_deadline,
  output logic [SEG_BITS-1:0]      push_data,
  input  logic                     stage_pop
);

  localparam int ROW_BITS = 7;
  localparam int IN_BITS = SEG_BITS + QUEUE_BITS + 1 + DEADLINE_BITS;
  localparam int STAGE_FREE_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int DEPART_DEPTH = 4;

  // clear pass
  logic                clearing;
  logic [ROW_BITS-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign accepting = ~clearing;

  // time counter, one unit per 16 cycles
  logic [3:0] tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
      now <= '0;
    end else begin
      tick <= tick + 1'b1;
      if (tick == '1) begin
        now <= now + 1'b1;
      end
    end
  end

  // Sweep close window. A deadline closes when it is overdue, from now - 32767
  // up to now, or due, from now up to now + horizon. A horizon above 32768
  // covers every deadline.
  logic [DEADLINE_BITS-1:0] close_start;
  logic [DEADLINE_BITS-1:0] close_end;
  logic                     close_wrap;
  logic                     close_any;
  logic [DEADLINE_BITS-1:0] window_start;
  logic [DEADLINE_BITS-1:0] window_end;

  assign window_start = now - DEADLINE_BITS'(32767);
  assign window_end = now + close_horizon;

  always_ff @(posedge clk) begin
    close_start <= window_start;
    close_end <= window_end;
    close_wrap <= window_start > window_end;
    close_any <= close_horizon > DEADLINE_BITS'(32768);
  end

  // control inputs as the loop sees them
  logic pressure;
  logic enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      pressure <= 1'b0;
      enable <= 1'b0;
    end else begin
      pressure <= in_pressure;
      enable <= spill_enable;
    end
  end

  // input stage next to the register files
  logic                     advance;
  logic                     head_valid;
  logic [SEG_BITS-1:0]      head_data;
  logic [QUEUE_BITS-1:0]    head_queue;
  logic                     head_lossless;
  logic [DEADLINE_BITS-1:0] head_deadline;
  logic                     head_bank;
  logic [ROW_BITS-1:0]      head_row;

  sbm_port_stage #(.WIDTH(IN_BITS)) u_input (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .accept   (accepting),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_data, in_queue, in_lossless, in_deadline}),
    .out_valid(head_valid),
    .out_ready(advance),
    .out_data ({head_data, head_queue, head_lossless, head_deadline})
  );

  assign head_bank = head_queue[0];
  assign head_row = head_queue[7:1];

  // departures FIFO
  logic [QUEUE_BITS-1:0] depart_fifo_queue [DEPART_DEPTH];
  logic [COUNT_BITS-1:0] depart_fifo_count [DEPART_DEPTH];
  logic [1:0]            depart_head;
  logic [1:0]            depart_tail;
  logic [2:0]            depart_level;
  logic                  depart_full;
  logic                  depart_push;
  logic                  depart_go;
  logic                  depart_bank;
  logic [ROW_BITS-1:0]   depart_row;
  logic [COUNT_BITS-1:0] depart_head_count;
  logic [6:0]            depart_clock;
  logic [6:0]            depart_fifo_stamp [DEPART_DEPTH];
  logic [6:0]            depart_age;
  logic                  depart_force;

  assign depart_full = depart_level == 3'(DEPART_DEPTH);
  assign depart_ready = ~depart_full;
  assign depart_push = depart_valid & ~depart_full;
  assign depart_bank = depart_fifo_queue[depart_head][0];
  assign depart_row = depart_fifo_queue[depart_head][7:1];
  assign depart_head_count = depart_fifo_count[depart_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      depart_head <= '0;
      depart_tail <= '0;
      depart_level <= '0;
    end else begin
      if (depart_push) begin
        depart_tail <= depart_tail + 1'b1;
      end
      if (depart_go) begin
        depart_head <= depart_head + 1'b1;
      end
      depart_level <= depart_level + 3'(depart_push) - 3'(depart_go);
    end
  end

  always_ff @(posedge clk) begin
    if (depart_push) begin
      depart_fifo_queue[depart_tail] <= depart_queue;
      depart_fifo_count[depart_tail] <= depart_count;
      depart_fifo_stamp[depart_tail] <= depart_clock;
    end
  end

  // Departure age. Arrivals of the head's bank wait once the head departure
  // has been queued for 32 cycles, because a bank that takes an arrival every
  // cycle would otherwise never free a cycle for it. A head never gets much
  // past 32 + DEPART_DEPTH cycles old, so seven bits of stamp do not wrap.
  always_ff @(posedge clk) begin
    if (rst) begin
      depart_clock <= '0;
    end else begin
      depart_clock <= depart_clock + 1'b1;
    end
  end

  assign depart_age = depart_clock - depart_fifo_stamp[depart_head];
  assign depart_force = (depart_level != '0) & (depart_age >= 7'd32);

  // loop stage registers, one per bank
  logic [1:0]                l_valid;
  logic [1:0]                l_may_write;
  logic [1:0]                l_arrival;
  logic [1:0]                l_depart;
  logic [1:0]                l_sweep;
  logic [1:0]                l_hit;
  logic [ROW_BITS-1:0]       l_row [2];
  logic [COUNT_BITS-1:0]     l_count [2];

  // rows written last cycle
  logic [1:0]                f_valid;
  logic [1:0]                f_busy;
  logic [ROW_BITS-1:0]       f_row [2];
  logic [63:0]               f_data [2];

  // the arrival in the loop, or decided on-chip and waiting for the output
  logic                      arrival_fresh;
  logic                      arrival_pending;
  logic                      arrival_might;
  logic                      arrival_must;
  logic [QUEUE_BITS-1:0]     arrival_queue;
  logic                      arrival_lossless;
  logic [DEADLINE_BITS-1:0]  arrival_deadline;
  logic [SEG_BITS-1:0]       arrival_data;

  // resources
  logic [STAGE_FREE_BITS-1:0] stage_free;
  logic                       stage_room;
  logic                       open_taken;
  logic [SLOT_BITS-1:0]       ready_slot;
  logic                       ready_slot_valid;
  logic                       next_slot_valid;
  logic                       slot_room;

  assign stage_room = stage_free != '0;
  assign slot_room = open_taken ? next_slot_valid : ready_slot_valid;

  // busy vector and hold
  logic [QUEUES-1:0] busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (f_valid[q % 2] && f_row[q % 2] == ROW_BITS'(q / 2)) begin
          busy[q] <= f_busy[q % 2];
        end
      end
    end
  end

  assign hold = busy & {QUEUES{~pressure}};

  // Spill prediction for the head. The busy vector is updated a cycle after
  // each row write, so a head whose queue is in the loop or was written last
  // cycle is taken as possibly spilling and possibly on-chip. An arrival that
  // was issued as certainly on-chip writes nothing, so it does not count as in
  // flight. Otherwise every segment of a queue streaming on-chip would be
  // taken as a possible spill and would wait for the one before it.
  logic head_busy;
  logic head_in_flight;
  logic head_certain;
  logic might_spill;
  logic must_spill;

  assign head_busy = busy[head_queue];
  assign head_in_flight = (l_may_write[head_bank] & (l_row[head_bank] == head_row))
                        | (f_valid[head_bank] & (f_row[head_bank] == head_row));
  assign head_certain = head_lossless & in_pressure & spill_enable;
  assign might_spill = head_busy | head_in_flight | head_certain;
  assign must_spill = (head_busy & ~head_in_flight) | head_certain;

  // arrival advance
  logic onchip_accept;
  logic arrival_room;
  logic spill_room;
  logic sweep_force;

  assign onchip_accept = ~onchip_valid | onchip_ready;
  assign arrival_room = ~(arrival_fresh & ~arrival_must & ~onchip_accept) & ~(arrival_pending & ~onchip_accept);
  assign spill_room = stage_room & slot_room & ~(arrival_fresh & arrival_might);
  assign advance = head_valid & ~clearing & arrival_room & ~depart_full & ~sweep_force & (~might_spill | spill_room)
                 & ~(depart_force & (head_bank == depart_bank));

  // sweep pointer and starvation count
  logic [QUEUE_BITS-1:0] sweep_queue;
  logic                  sweep_bank;
  logic [ROW_BITS-1:0]   sweep_row;
  logic [7:0]            sweep_wait;
  logic                  sweep_go;

  assign sweep_bank = sweep_queue[0];
  assign sweep_row = sweep_queue[7:1];
  assign sweep_force = sweep_wait[7] & stage_room;

  // bank use, in the order arrival, departure, sweep
  assign depart_go = (depart_level != '0) & ~clearing
                   & ~(advance & (head_bank == depart_bank))
                   & ~(sweep_force & (sweep_bank == depart_bank));
  assign sweep_go = ~clearing & stage_room
                  & ~(advance & ((head_bank == sweep_bank) | might_spill))
                  & ~(depart_go & (depart_bank == sweep_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_queue <= '0;
      sweep_wait <= '0;
    end else begin
      if (sweep_go) begin
        sweep_queue <= sweep_queue + 1'b1;
        sweep_wait <= '0;
      end else if (~clearing & stage_room & ~sweep_wait[7]) begin
        sweep_wait <= sweep_wait + 1'b1;
      end
    end
  end

  // loop stage load
  logic [1:0]          take_arrival;
  logic [1:0]          take_depart;
  logic [1:0]          take_sweep;
  logic [ROW_BITS-1:0] next_row [2];

  for (genvar b = 0; b < 2; b++) begin : g_issue
    assign take_arrival[b] = advance & (head_bank == 1'(b));
    assign take_depart[b] = depart_go & (depart_bank == 1'(b));
    assign take_sweep[b] = sweep_go & (sweep_bank == 1'(b));
    assign next_row[b] = take_arrival[b] ? head_row : (take_depart[b] ? depart_row : sweep_row);

    always_ff @(posedge clk) begin
      if (rst) begin
        l_valid[b] <= 1'b0;
        l_may_write[b] <= 1'b0;
      end else begin
        l_valid[b] <= take_arrival[b] | take_depart[b] | take_sweep[b];
        l_may_write[b] <= (take_arrival[b] & might_spill) | take_depart[b] | take_sweep[b];
      end
    end

    always_ff @(posedge clk) begin
      l_arrival[b] <= take_arrival[b];
      l_depart[b] <= take_depart[b];
      l_sweep[b] <= take_sweep[b];
      l_row[b] <= next_row[b];
      l_hit[b] <= l_valid[b] & (l_row[b] == next_row[b]);
      l_count[b] <= depart_head_count;
    end
  end

  // arrival fields, held while the arrival waits for the on-chip output
  logic arrival_clk;
  logic [DEADLINE_BITS-1:0] head_time_left;

  assign head_time_left = head_deadline[DEADLINE_BITS-1] ? {1'b0, {(DEADLINE_BITS-1){1'b1}}} : head_deadline;

  sbm_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_data <= head_data;
    arrival_queue <= head_queue;
    arrival_lossless <= head_lossless;
    arrival_deadline <= now + head_time_left;
    arrival_might <= might_spill;
    arrival_must <= must_spill;
  end

  // the loop
  logic [63:0]              read_data [2];
  logic [1:0]               row_write;
  logic [63:0]              row_data [2];
  logic [1:0]               row_busy;
  logic [1:0]               row_spill;
  logic [1:0]               row_opened;
  logic [1:0]               row_push;
  logic [1:0]               row_push_has_data;
  logic [1:0]               row_push_marker;
  logic [SLOT_BITS-1:0]     row_push_slot [2];
  logic [4:0]               row_push_index [2];
  logic [SEQ_BITS-1:0]      row_push_seq [2];
  logic [DEADLINE_BITS-1:0] row_push_deadline [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sbm_regfile_128x64 u_state (
      .clk         (clk),
      .read_enable (take_arrival[b] | take_depart[b] | take_sweep[b]),
      .read_addr   (next_row[b]),
      .read_data   (read_data[b]),
      .write_enable(clearing | row_write[b]),
      .write_addr  (clearing ? clear_row : l_row[b]),
      .write_data  (row_data[b] & {64{~clearing}})
    );

    sbm_queue_update u_update (
      .read_data       (read_data[b]),
      .forward_data    (f_data[b]),
      .use_forward     (l_hit[b] & f_valid[b]),
      .is_arrival      (l_valid[b] & l_arrival[b]),
      .is_depart       (l_valid[b] & l_depart[b]),
      .is_sweep        (l_valid[b] & l_sweep[b]),
      .lossless        (arrival_lossless),
      .arrival_deadline(arrival_deadline),
      .now             (now),
      .depart_count    (l_count[b]),
      .new_slot        (ready_slot),
      .pressure        (pressure),
      .spill_enable    (enable),
      .close_start     (close_start),
      .close_end       (close_end),
      .close_wrap      (close_wrap),
      .close_any       (close_any),
      .write           (row_write[b]),
      .write_data      (row_data[b]),
      .busy            (row_busy[b]),
      .spill           (row_spill[b]),
      .opened          (row_opened[b]),
      .push            (row_push[b]),
      .push_has_data   (row_push_has_data[b]),
      .push_marker     (row_push_marker[b]),
      .push_slot       (row_push_slot[b]),
      .push_index      (row_push_index[b]),
      .push_seq        (row_push_seq[b]),
      .push_deadline   (row_push_deadline[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        f_valid[b] <= 1'b0;
      end else begin
        f_valid[b] <= row_write[b];
      end
    end

    always_ff @(posedge clk) begin
      f_row[b] <= l_row[b];
      f_data[b] <= row_data[b];
      f_busy[b] <= row_busy[b];
    end
  end

  // arrival outcome
  logic arrival_spill;
  logic arrival_onchip;
  logic onchip_load;

  assign arrival_spill = |row_spill;
  assign arrival_onchip = arrival_fresh & ~arrival_spill;
  assign onchip_load = (arrival_onchip | arrival_pending) & onchip_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_fresh <= 1'b0;
      arrival_pending <= 1'b0;
      open_taken <= 1'b0;
      onchip_valid <= 1'b0;
    end else begin
      arrival_fresh <= advance;
      arrival_pending <= (arrival_onchip | arrival_pending) & ~onchip_accept;
      open_taken <= |row_opened;
      onchip_valid <= onchip_load | (onchip_valid & ~onchip_ready);
    end
  end

  // on-chip output register
  logic onchip_clk;

  sbm_clock_gate u_onchip_gate (
    .clk        (clk),
    .enable     ((arrival_fresh | arrival_pending) & onchip_accept),
    .test_enable(scan_en),
    .gated_clk  (onchip_clk)
  );

  always_ff @(posedge onchip_clk) begin
    onchip_data <= arrival_data;
    onchip_queue <= arrival_queue;
  end

  // staging record
  logic push_bank;
  logic push_next;

  // only one bank can push in a cycle: the spilling arrival's, else the sweep's
  assign push_next = |row_push;
  assign push_bank = (arrival_fresh & arrival_might) ? arrival_queue[0] : l_sweep[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= push_next;
    end
  end

  always_ff @(posedge clk) begin
    push_has_data <= row_push_has_data[push_bank];
    push_marker <= row_push_marker[push_bank];
    push_slot <= row_push_slot[push_bank];
    push_index <= row_push_index[push_bank];
    push_queue <= row_push_has_data[push_bank] ? arrival_queue : {l_row[push_bank], push_bank};
    push_seq <= row_push_seq[push_bank];
    push_deadline <= row_push_deadline[push_bank];
  end

  // Segment data for staging. Loaded for every arrival that might spill, since
  // those are two cycles apart and staging writes each one within two cycles.
  logic stage_clk;

  sbm_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (arrival_fresh & arrival_might),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    push_data <= arrival_data;
  end

  // Staging space is reserved at issue and returned when nothing is pushed.
  // The return is taken from the registered push a cycle later, to keep the
  // loop out of the counter.
  logic stage_reserve;
  logic stage_reserved;
  logic stage_release;

  assign stage_reserve = (advance & might_spill) | sweep_go;
  assign stage_release = stage_reserved & ~push_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_free <= STAGE_FREE_BITS'(STAGE_DEPTH);
      stage_reserved <= 1'b0;
    end else begin
      stage_free <= stage_free - STAGE_FREE_BITS'(stage_reserve) + STAGE_FREE_BITS'(stage_release) + STAGE_FREE_BITS'(stage_pop);
      stage_reserved <= (arrival_fresh & arrival_might) | |(l_valid & l_sweep);
    end
  end

  // slots
  sbm_free_map u_free_map (
    .clk       (clk),
    .rst       (rst),
    .take      (open_taken),
    .free_valid(free_valid),
    .free_slot (free_slot),
    .slot      (ready_slot),
    .slot_valid(ready_slot_valid),
    .next_valid(next_slot_valid),
    .slots_used(slots_used),
    .idle      (spill_idle)
  );

endmodule
