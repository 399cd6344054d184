// AXI4 DRAM model of the spill region, with protocol and block layout checks
module sbm_tb_dram
  import sbm_pkg::*;
  import sbm_tb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    awvalid,
  output logic                    awready,
  input  logic [ADDR_BITS-1:0]    awaddr,
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [SEG_BITS-1:0]     wdata,
  input  logic                    wlast,
  output logic                    bvalid,
  input  logic                    bready,
  output logic [1:0]              bresp,

  input  logic                    arvalid,
  output logic                    arready,
  input  logic [ADDR_BITS-1:0]    araddr,
  input  logic [TRACKER_BITS-1:0] arid,
  input  logic [7:0]              arlen,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [SEG_BITS-1:0]     rdata,
  output logic [TRACKER_BITS-1:0] rid,
  output logic [1:0]              rresp,
  output logic                    rlast
);

  localparam int IDS = 1 << TRACKER_BITS;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // slot states
  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;
  localparam int READING = 3;

  // settings, changed by the test sequence
  int unsigned aw_ready_pct = 100;
  int unsigned w_ready_pct = 100;
  int unsigned ar_ready_pct = 100;
  bit          aw_stop = 0;
  bit          w_stop = 0;
  bit          ar_stop = 0;
  int unsigned b_delay_min = 4;
  int unsigned b_delay_max = 16;
  int unsigned round_trip = 469;
  int unsigned beat_spacing = 1;
  int unsigned jitter_max = 0;
  int unsigned r_gap_pct = 0;
  int unsigned r_order = 0;
  bit          follow_reset = 1;
  bit          pause = 0;
  logic [19:0] base = '0;
  int unsigned b_error_every = 0;
  int unsigned r_error_every = 0;
  int unsigned stray_b_wanted = 0;
  int unsigned stray_r_wanted = 0;
  int unsigned aimed_r_wanted = 0;
  int unsigned aimed_delay_max = 24;
  int unsigned aimed_hold_min = 4;
  int unsigned aimed_hold_max = 40;
  bit          aimed_hold = 0;

  // directed strays and withheld beats
  int unsigned stray_b_now = 0;
  logic [1:0]  stray_b_resp = OKAY;
  int unsigned stray_r_now [$];
  logic [1:0]  stray_r_resp = OKAY;
  logic [IDS-1:0] r_withhold = '0;

  // results
  int unsigned writes_done = 0;
  int unsigned b_done = 0;
  int unsigned b_errors = 0;
  int unsigned r_errors = 0;
  int unsigned stray_b_sent = 0;
  int unsigned stray_r_sent = 0;
  int unsigned stray_r_on_id [IDS];
  int unsigned aimed_r_sent = 0;
  int unsigned beats_done = 0;
  int unsigned reads_done = 0;
  longint unsigned round_trip_sum = 0;
  int unsigned round_trip_max = 0;
  int unsigned blocks_waiting = 0;
  int unsigned reads_active = 0;
  int unsigned protocol_errors = 0;
  bit          beat_stray = 0;
  bit          beat_on_demand = 0;
  longint      b_cycle = 0;
  int unsigned queue_reads [QUEUES];
  int unsigned queue_blocks [QUEUES];
  int unsigned read_queues [$];
  longint      read_cycles [$];
  logic        r_stray = 0;

  // storage: one 512-bit word per segment of the 1 MB region
  logic [SEG_BITS-1:0] memory [SLOTS * BLOCK_SEGS];

  int unsigned slot_state [SLOTS];
  int unsigned slot_fill [SLOTS];
  int unsigned slot_queue [SLOTS];
  int unsigned slot_unacked [SLOTS];
  int          open_slot [QUEUES];
  int unsigned last_serial [QUEUES];

  logic [ADDR_BITS-1:0] aw_fifo [$];
  logic [SEG_BITS-1:0]  w_fifo [$];
  longint unsigned      b_due [$];
  int unsigned          b_slot [$];

  bit              read_active [IDS];
  int unsigned     read_slot [IDS];
  int unsigned     read_len [IDS];
  int unsigned     read_beat [IDS];
  longint unsigned read_start [IDS];
  longint unsigned read_release [IDS];

  longint unsigned now = 0;
  bit              b_is_stray = 0;
  int unsigned     beat_id = 0;
  int unsigned     round_robin = 0;
  int unsigned     stray_b_phase = 0;
  int unsigned     stray_r_phase = 0;
  int unsigned     stray_r_id = 0;
  int unsigned     stray_r_next = 0;
  int unsigned     aimed_phase = 0;
  int unsigned     aimed_timer = 0;
  int unsigned     aimed_id = 0;
  longint unsigned aimed_since = 0;
  int unsigned     b_count = 0;
  int unsigned     r_count = 0;

  function automatic void clear_state();
    aw_fifo.delete();
    w_fifo.delete();
    b_due.delete();
    b_slot.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = FREE;
      slot_fill[s] = 0;
      slot_unacked[s] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      open_slot[q] = -1;
      last_serial[q] = 0;
      queue_reads[q] = 0;
      queue_blocks[q] = 0;
    end
    for (int id = 0; id < IDS; id++) read_active[id] = 0;
    read_queues.delete();
    read_cycles.delete();
    blocks_waiting = 0;
    reads_active = 0;
    stray_b_phase = 0;
    stray_r_phase = 0;
    aimed_phase = 0;
  endfunction

  initial begin
    clear_state();
    for (int id = 0; id < IDS; id++) stray_r_on_id[id] = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = OKAY;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = OKAY;
    rlast = 0;
  end

  function automatic void protocol_fail(string message);
    protocol_errors++;
    fail(message);
  endfunction

  function automatic int unsigned writes_in_flight();
    return aw_fifo.size() + w_fifo.size() + b_due.size() + (bvalid ? 1 : 0);
  endfunction

  // one single-beat write, AW and W paired in order
  function automatic void store(logic [ADDR_BITS-1:0] address, logic [SEG_BITS-1:0] data);
    int unsigned slot;
    int unsigned index;
    int unsigned serial;
    int unsigned queue;

    slot = address[19:11];
    index = address[10:6];
    serial = data_serial(data);
    queue = data_queue(data);

    if (address[39:20] !== base)
      protocol_fail($sformatf("write address %h outside the spill region at base %h", address, {base, 20'h0}));
    if (address[5:0] != 0)
      protocol_fail($sformatf("write address %h not segment aligned", address));

    // block layout: one queue per slot, indices from 0, one open block per queue
    if (index == 0) begin
      if (slot_state[slot] != FREE)
        protocol_fail($sformatf("new block in slot %0d, which still holds an unread block of queue %0d", slot, slot_queue[slot]));
      if (open_slot[queue] >= 0 && slot_state[open_slot[queue]] == OPEN)
        slot_state[open_slot[queue]] = CLOSED;
      slot_state[slot] = OPEN;
      slot_fill[slot] = 1;
      slot_queue[slot] = queue;
      open_slot[queue] = slot;
      queue_blocks[queue]++;
      blocks_waiting++;
    end else begin
      if (slot_state[slot] != OPEN)
        protocol_fail($sformatf("write to slot %0d segment %0d, but the slot is not an open block (state %0d)", slot, index, slot_state[slot]));
      else if (slot_queue[slot] != queue)
        protocol_fail($sformatf("slot %0d holds queue %0d, written with a segment of queue %0d", slot, slot_queue[slot], queue));
      else if (index != slot_fill[slot])
        protocol_fail($sformatf("slot %0d written at segment %0d, expected %0d", slot, index, slot_fill[slot]));
      slot_fill[slot] = index + 1;
    end
    if (slot_fill[slot] == BLOCK_SEGS && slot_state[slot] == OPEN) begin
      slot_state[slot] = CLOSED;
      open_slot[queue] = -1;
    end

    if (serial <= last_serial[queue])
      protocol_fail($sformatf("queue %0d segment %0d written after segment %0d", queue, serial, last_serial[queue]));
    last_serial[queue] = serial;

    memory[{slot[8:0], index[4:0]}] = data;
    slot_unacked[slot]++;
    b_due.push_back(now + pick(b_delay_min, b_delay_max));
    b_slot.push_back(slot);
    writes_done++;
  endfunction

  // read request checks and scheduling
  function automatic void start_read(logic [ADDR_BITS-1:0] address, int unsigned id, int unsigned len);
    int unsigned slot;
    int unsigned jitter;

    slot = address[19:11];
    if (address[39:20] !== base || address[10:0] != 0)
      protocol_fail($sformatf("read address %h is not a block of the spill region at base %h", address, {base, 20'h0}));
    if (id >= TRACKERS)
      protocol_fail($sformatf("ARID %0d beyond the %0d trackers", id, TRACKERS));
    if (len >= BLOCK_SEGS)
      protocol_fail($sformatf("ARLEN %0d longer than a block", len));
    if (read_active[id]) begin
      protocol_fail($sformatf("ARID %0d issued while its previous block is in flight", id));
      return;
    end
    if (slot_state[slot] != OPEN && slot_state[slot] != CLOSED)
      protocol_fail($sformatf("read of slot %0d, which holds no written block (state %0d)", slot, slot_state[slot]));
    else if (len + 1 != slot_fill[slot])
      protocol_fail($sformatf("read of slot %0d with %0d beats, but %0d segments were written", slot, len + 1, slot_fill[slot]));
    if (slot_unacked[slot] != 0)
      protocol_fail($sformatf("read of slot %0d before the B of %0d of its writes", slot, slot_unacked[slot]));

    if (slot_state[slot] == OPEN || slot_state[slot] == CLOSED) blocks_waiting--;
    if (open_slot[slot_queue[slot]] == int'(slot)) open_slot[slot_queue[slot]] = -1;
    slot_state[slot] = READING;
    queue_reads[slot_queue[slot]]++;
    read_queues.push_back(slot_queue[slot]);
    read_cycles.push_back(cycle);

    jitter = pick(0, jitter_max);
    read_active[id] = 1;
    read_slot[id] = slot;
    read_len[id] = len;
    read_beat[id] = 0;
    read_start[id] = now;
    read_release[id] = now + round_trip + jitter - 1 - beat_spacing * len;
    reads_active++;
  endfunction

  function automatic bit beat_due(int unsigned id);
    return read_active[id] && !r_withhold[id] && now >= read_release[id] + beat_spacing * read_beat[id];
  endfunction

  function automatic int choose_beat();
    int chosen;
    int count;
    longint unsigned best;

    chosen = -1;
    count = 0;
    best = 0;
    case (r_order)
      0: begin
        for (int id = 0; id < IDS; id++)
          if (beat_due(id) && (chosen < 0 || read_start[id] < best)) begin
            chosen = id;
            best = read_start[id];
          end
      end
      1: begin
        for (int id = 0; id < IDS; id++)
          if (beat_due(id)) begin
            count++;
            if ($urandom % count == 0) chosen = id;
          end
      end
      default: begin
        for (int step = 1; step <= IDS; step++)
          if (chosen < 0 && beat_due((round_robin + step) % IDS)) chosen = (round_robin + step) % IDS;
        if (chosen >= 0) round_robin = chosen;
      end
    endcase
    return chosen;
  endfunction

  // channel protocol checks on the design's outputs
  logic                    aw_wait = 0;
  logic [ADDR_BITS-1:0]    aw_held;
  logic                    w_wait = 0;
  logic [SEG_BITS-1:0]     w_held;
  logic                    ar_wait = 0;
  logic [ADDR_BITS-1:0]    ar_held;
  logic [TRACKER_BITS-1:0] ar_id_held;
  logic [7:0]              ar_len_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_wait <= 0;
      w_wait <= 0;
      ar_wait <= 0;
    end else if (!pause) begin
      if (aw_wait && (!awvalid || awaddr !== aw_held))
        protocol_fail("AW dropped or changed before awready");
      if (w_wait && (!wvalid || wdata !== w_held))
        protocol_fail("W dropped or changed before wready");
      if (ar_wait && (!arvalid || araddr !== ar_held || arid !== ar_id_held || arlen !== ar_len_held))
        protocol_fail("AR dropped or changed before arready");
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
        protocol_fail("unknown AXI valid or ready");
      aw_wait <= awvalid && !awready;
      aw_held <= awaddr;
      w_wait <= wvalid && !wready;
      w_held <= wdata;
      ar_wait <= arvalid && !arready;
      ar_held <= araddr;
      ar_id_held <= arid;
      ar_len_held <= arlen;
    end
  end

  // write and read channels
  always @(posedge clk) begin
    bit b_busy;
    bit r_busy;
    bit aw_allowed;
    bit w_allowed;
    bit ar_allowed;
    int chosen;

    now++;
    if (!rst_n && follow_reset) begin
      clear_state();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      r_stray <= 0;
    end else if (!pause) begin

      // write requests
      if (awvalid && awready) aw_fifo.push_back(awaddr);
      if (wvalid && wready) begin
        if (wlast !== 1'b1) protocol_fail("W beat without WLAST, every write must be one beat");
        w_fifo.push_back(wdata);
      end
      while (aw_fifo.size() > 0 && w_fifo.size() > 0) store(aw_fifo.pop_front(), w_fifo.pop_front());

      // write responses
      b_busy = bvalid;
      if (bvalid && bready) begin
        b_busy = 0;
        if (b_is_stray) begin
          stray_b_sent++;
          if (stray_b_phase == 2) stray_b_phase = 3;
        end else begin
          b_cycle = cycle;
          slot_unacked[b_slot[0]]--;
          void'(b_due.pop_front());
          void'(b_slot.pop_front());
          b_done++;
        end
      end

      // A stray B on demand goes out at once, whatever writes wait or are in
      // flight, and the real B behind it waits.
      if (stray_b_now > 0 && !b_busy) begin
        b_busy = 1;
        b_is_stray = 1;
        $display("note: stray B with BRESP %0d at cycle %0d, %0d writes in flight", stray_b_resp, cycle, writes_in_flight());
        bvalid <= 1;
        bresp <= stray_b_resp;
        stray_b_now--;
      end
      if (stray_b_phase == 1 && writes_in_flight() == 0 && !b_busy) begin
        b_busy = 1;
        b_is_stray = 1;
        $display("note: stray B at cycle %0d", cycle);
        bvalid <= 1;
        bresp <= OKAY;
        stray_b_phase = 2;
      end else if (stray_b_phase == 1 && writes_in_flight() != 0) begin
        stray_b_phase = 0;
      end
      if (!b_busy) begin
        bvalid <= 0;
        if (b_due.size() > 0 && b_due[0] <= now && stray_b_phase == 0) begin
          b_count++;
          bvalid <= 1;
          b_is_stray = 0;
          if (b_error_every != 0 && b_count % b_error_every == 0) begin
            bresp <= SLVERR;
            b_errors++;
          end else begin
            bresp <= OKAY;
          end
        end
      end
      if (stray_b_phase == 3) stray_b_phase = 0;
      if (stray_b_phase == 0 && stray_b_wanted > 0 && writes_in_flight() == 0 && !awready && !wready) begin
        stray_b_wanted--;
        stray_b_phase = 1;
      end

      // A stray B or R beat is only injected with the matching request channel
      // held off, so the design can never take it for the answer of a new request.
      aw_allowed = !aw_stop && stray_b_phase == 0 && !(stray_b_wanted > 0 && writes_in_flight() == 0);
      w_allowed = !w_stop && stray_b_phase == 0 && !(stray_b_wanted > 0 && writes_in_flight() == 0);
      awready <= aw_allowed && chance(aw_ready_pct);
      wready <= w_allowed && chance(w_ready_pct);

      // read requests
      if (arvalid && arready) begin
        start_read(araddr, arid, arlen);
        if (aimed_phase == 5) aimed_phase = 0;
      end

      // read data
      r_busy = rvalid;
      if (rvalid && rready) begin
        r_busy = 0;
        if (beat_stray && beat_on_demand) begin
          stray_r_sent++;
          stray_r_on_id[stray_r_now[0]]++;
          void'(stray_r_now.pop_front());
        end else if (beat_stray && aimed_phase == 3) begin
          aimed_r_sent++;
          aimed_timer = pick(aimed_hold_min, aimed_hold_max);
          aimed_phase = 4;
        end else if (beat_stray) begin
          stray_r_sent++;
          stray_r_on_id[stray_r_id]++;
          stray_r_phase = 3;
        end else begin
          beats_done++;
          if (read_beat[beat_id] == read_len[beat_id]) begin
            read_active[beat_id] = 0;
            reads_active--;
            slot_state[read_slot[beat_id]] = FREE;
            reads_done++;
            round_trip_sum += now - read_start[beat_id];
            if (now - read_start[beat_id] > round_trip_max) round_trip_max = now - read_start[beat_id];
          end
          read_beat[beat_id]++;
        end
      end
      if (!r_busy) begin
        rvalid <= 0;
        rlast <= 0;
        r_stray <= 0;
        beat_stray = 0;
        beat_on_demand = 0;
        if (stray_r_now.size() > 0 && !read_active[stray_r_now[0]]) begin
          rvalid <= 1;
          rid <= stray_r_now[0][TRACKER_BITS-1:0];
          rdata <= {(SEG_BITS / 32){32'h3C3C_0000 + stray_r_now[0]}};
          rresp <= stray_r_resp;
          rlast <= 1;
          r_stray <= 1;
          $display("note: stray R beat with RRESP %0d on ID %0d at cycle %0d", stray_r_resp, stray_r_now[0], cycle);
          beat_stray = 1;
          beat_on_demand = 1;
        end else if (stray_r_phase == 1 && !read_active[stray_r_id]) begin
          rvalid <= 1;
          rid <= stray_r_id[TRACKER_BITS-1:0];
          rdata <= {(SEG_BITS / 32){32'h5A5A_0000 + stray_r_id}};
          rresp <= OKAY;
          rlast <= 1;
          r_stray <= 1;
          $display("note: stray R beat on ID %0d at cycle %0d, arvalid %b arid %0d", stray_r_id, cycle, arvalid, arid);
          beat_stray = 1;
          stray_r_phase = 2;
        end else if (stray_r_phase == 1) begin
          stray_r_phase = 0;
        end else if (aimed_phase == 2 && aimed_timer == 0) begin
          rvalid <= 1;
          rid <= aimed_id[TRACKER_BITS-1:0];
          rdata <= {(SEG_BITS / 32){32'hA5A5_0000 + aimed_id}};
          rresp <= OKAY;
          rlast <= 1;
          r_stray <= 1;
          $display("note: stray R beat on ID %0d at cycle %0d, its AR waiting since cycle %0d", aimed_id, cycle, aimed_since);
          beat_stray = 1;
          aimed_phase = 3;
        end else if (!chance(r_gap_pct)) begin
          chosen = choose_beat();
          if (chosen >= 0) begin
            beat_id = chosen;
            r_count++;
            rvalid <= 1;
            rid <= chosen[TRACKER_BITS-1:0];
            rdata <= memory[{read_slot[chosen][8:0], read_beat[chosen][4:0]}];
            rlast <= read_beat[chosen] == read_len[chosen];
            if (r_error_every != 0 && r_count % r_error_every == 0) begin
              rresp <= SLVERR;
              r_errors++;
            end else begin
              rresp <= OKAY;
            end
          end
        end
      end
      if (stray_r_phase == 3) stray_r_phase = 0;
      // Stray beats go alternately to the highest ID, which no tracker uses,
      // and to the tracker IDs in turn. AR is held off until the tracker ID
      // whose turn it is has no read outstanding.
      if (stray_r_phase == 0 && stray_r_wanted > 0 && !arready && aimed_phase == 0) begin
        stray_r_id = IDS;
        if (stray_r_wanted % 2 == 1) begin
          stray_r_id = IDS - 1;
        end else if (!read_active[stray_r_next]) begin
          stray_r_id = stray_r_next;
          stray_r_next = (stray_r_next + 1) % TRACKERS;
        end
        if (stray_r_id < IDS) begin
          stray_r_wanted--;
          stray_r_phase = 1;
        end
      end

      // Aimed stray beats. AR is held off until the design presents one, and
      // the stray beat goes out on that ARID while the AR waits. AR stays held
      // off for a few cycles after the beat and for as long as aimed_hold is
      // set, then the AR is let through before the next aim.
      case (aimed_phase)
        0: if (aimed_r_wanted > 0 && stray_r_phase == 0 && stray_r_wanted == 0) aimed_phase = 1;
        1: begin
          if (aimed_r_wanted == 0) begin
            aimed_phase = 0;
          end else if (arvalid && !arready && arid < TRACKERS && !read_active[arid]) begin
            aimed_id = arid;
            aimed_since = cycle;
            aimed_timer = pick(0, aimed_delay_max);
            aimed_phase = 2;
          end
        end
        2: if (aimed_timer > 0) aimed_timer--;
        4: begin
          if (aimed_timer > 0) begin
            aimed_timer--;
          end else if (!aimed_hold) begin
            if (aimed_r_wanted > 0) aimed_r_wanted--;
            aimed_phase = 5;
          end
        end
        default: ;
      endcase

      ar_allowed = !ar_stop && stray_r_phase == 0 && stray_r_wanted == 0 && (aimed_phase == 0 || aimed_phase == 5);
      arready <= ar_allowed && chance(ar_ready_pct);
    end
  end

endmodule
