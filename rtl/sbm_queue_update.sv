// Next value of one queue-state row for the operation in the admission loop.
// The row comes from the register file, or from the row written in the cycle
// before when both name the same row. Arrivals decide spill against it,
// departures lower the occupancy and sweep visits close the open block.
module sbm_queue_update
  import sbm_pkg::*;
(
  input  logic [63:0]              read_data,
  input  logic [63:0]              forward_data,
  input  logic                     use_forward,
  input  logic                     is_arrival,
  input  logic                     is_depart,
  input  logic                     is_sweep,
  input  logic                     lossless,
  input  logic [DEADLINE_BITS-1:0] arrival_deadline,
  input  logic [DEADLINE_BITS-1:0] now,
  input  logic [COUNT_BITS-1:0]    depart_count,
  input  logic [SLOT_BITS-1:0]     new_slot,
  input  logic                     pressure,
  input  logic                     spill_enable,
  input  logic [DEADLINE_BITS-1:0] close_start,
  input  logic [DEADLINE_BITS-1:0] close_end,
  input  logic                     close_wrap,
  input  logic                     close_any,
  output logic                     write,
  output logic [63:0]              write_data,
  output logic                     busy,
  output logic                     spill,
  output logic                     opened,
  output logic                     push,
  output logic                     push_has_data,
  output logic                     push_marker,
  output logic [SLOT_BITS-1:0]     push_slot,
  output logic [4:0]               push_index,
  output logic [SEQ_BITS-1:0]      push_seq,
  output logic [DEADLINE_BITS-1:0] push_deadline
);

  localparam int OCCUPANCY_BITS = 15;
  localparam int FILL_BITS = 5;

  // row fields
  logic [63:0]               row;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic                      open;
  logic [SLOT_BITS-1:0]      slot;
  logic [FILL_BITS-1:0]      fill;
  logic [SEQ_BITS-1:0]       seq;
  logic [DEADLINE_BITS-1:0]  deadline;

  assign row = use_forward ? forward_data : read_data;
  assign occupancy = row[14:0];
  assign open = row[15];
  assign slot = row[24:16];
  assign fill = row[29:25];
  assign seq = row[45:30];
  assign deadline = row[61:46];

  // arrival
  logic                      queue_busy;
  logic                      opening;
  logic [FILL_BITS-1:0]      index;
  logic                      full;
  logic [SLOT_BITS-1:0]      block_slot;
  logic [DEADLINE_BITS-1:0]  deadline_gap;
  logic                      arrival_earlier;
  logic [DEADLINE_BITS-1:0]  deadline_left;
  logic                      overdue;
  logic [DEADLINE_BITS-1:0]  block_deadline;
  logic [SEQ_BITS-1:0]       arrival_seq;
  logic [63:0]               arrival_row;

  assign queue_busy = (occupancy != '0) | open;
  assign spill = is_arrival & (queue_busy | (lossless & pressure & spill_enable));
  assign opening = spill & ~open;
  assign opened = opening;
  assign index = open ? fill : '0;
  assign full = index == FILL_BITS'(BLOCK_SEGS - 1);
  assign block_slot = open ? slot : new_slot;
  assign deadline_gap = arrival_deadline - deadline;
  assign arrival_earlier = deadline_gap[DEADLINE_BITS-1];

  // An overdue block keeps its deadline. Against a far arrival deadline the
  // gap can pass half the deadline range and read as earlier.
  assign deadline_left = deadline - now;
  assign overdue = deadline_left[DEADLINE_BITS-1];
  assign block_deadline = (~open | (arrival_earlier & ~overdue)) ? arrival_deadline : deadline;
  assign arrival_seq = open ? seq : seq + 1'b1;
  assign arrival_row = {2'b00, block_deadline, arrival_seq, index + 1'b1, block_slot, ~full, occupancy + 1'b1};

  // departure, clamped at zero
  logic [OCCUPANCY_BITS:0]   depart_difference;
  logic [OCCUPANCY_BITS-1:0] depart_occupancy;
  logic [63:0]               depart_row;

  assign depart_difference = {1'b0, occupancy} - {{(OCCUPANCY_BITS-COUNT_BITS+1){1'b0}}, depart_count};
  assign depart_occupancy = depart_difference[OCCUPANCY_BITS] ? '0 : depart_difference[OCCUPANCY_BITS-1:0];
  assign depart_row = {row[63:15], depart_occupancy};

  // Sweep close. Overdue or inside the horizon is one window of deadlines
  // from close_start up to close_end, so two compares replace a subtract.
  logic                      after_start;
  logic                      before_end;
  logic                      in_window;
  logic                      close;
  logic [63:0]               sweep_row;

  assign after_start = deadline >= close_start;
  assign before_end = deadline < close_end;
  assign in_window = close_wrap ? (after_start | before_end) : (after_start & before_end);
  assign close = is_sweep & open & (~pressure | close_any | in_window);
  assign sweep_row = {row[63:30], {FILL_BITS{1'b0}}, slot, 1'b0, occupancy};

  // result
  assign write = spill | is_depart | close;
  assign write_data = is_depart ? depart_row : (is_sweep ? sweep_row : arrival_row);
  assign busy = is_arrival | (is_depart ? ((depart_occupancy != '0) | open) : (occupancy != '0));

  // staging record: a segment, or the close marker of a sweep
  assign push = spill | close;
  assign push_has_data = is_arrival;
  assign push_marker = is_arrival ? full : 1'b1;
  assign push_slot = is_arrival ? block_slot : slot;
  assign push_index = is_arrival ? index : fill - 1'b1;
  assign push_seq = is_arrival ? arrival_seq : seq;
  assign push_deadline = is_arrival ? block_deadline : deadline;

endmodule
