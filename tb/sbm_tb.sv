// Self-checking top-level testbench of farsund_sbm
module sbm_tb;
  import sbm_pkg::*;
  import sbm_tb_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_BASE_LOW = 8'h02;
  localparam logic [7:0] REG_BASE_HIGH = 8'h03;
  localparam logic [7:0] REG_HORIZON = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_TIME = 8'h06;
  localparam logic [7:0] REG_STRAY_B = 8'h08;
  localparam logic [7:0] REG_STRAY_R = 8'h09;
  localparam logic [7:0] REG_RESP_ERROR = 8'h0A;
  localparam logic [7:0] REG_TAG_ERROR = 8'h0B;
  localparam logic [31:0] ID_VALUE = {16'h5B50, 8'h01, 8'(TRACKERS)};
  localparam logic [31:0] HORIZON_RESET = 32'h0000_1020;

  localparam int MAX_SEGS = 1 << 18;
  localparam int MAX_FAILURES = 20;
  localparam logic [19:0] REGION_A = 20'h12345;
  localparam logic [19:0] REGION_B = 20'hEDCBA;

  // clocks
  real  period_ns = 1.0667;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_cfg starts at an odd offset, so its phase against clk_core drifts
  initial begin
    #3.71;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  longint unsigned cfg_cycle = 0;

  always @(negedge clk_core) cycle++;
  always @(negedge clk_cfg) cfg_cycle++;

  // design
  logic                      rst_core_n = 0;
  logic                      rst_cfg_n = 0;
  logic                      scan_mode = 0;
  logic                      scan_en = 0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  logic                      seg_in_valid = 0;
  logic                      seg_in_ready;
  logic [SEG_BITS-1:0]       seg_in_data = '0;
  logic [QUEUE_BITS-1:0]     seg_in_queue = '0;
  logic                      seg_in_lossless = 0;
  logic [DEADLINE_BITS-1:0]  seg_in_deadline = '0;
  logic                      seg_in_pressure = 0;
  logic [QUEUES-1:0]         seg_in_hold;

  logic                      seg_out_valid;
  logic                      seg_out_ready = 0;
  logic [SEG_BITS-1:0]       seg_out_data;
  logic [QUEUE_BITS-1:0]     seg_out_queue;
  logic                      seg_out_spilled;

  logic                      axi_awvalid;
  logic                      axi_awready;
  logic [ADDR_BITS-1:0]      axi_awaddr;
  logic                      axi_wvalid;
  logic                      axi_wready;
  logic [SEG_BITS-1:0]       axi_wdata;
  logic                      axi_wlast;
  logic                      axi_bvalid;
  logic                      axi_bready;
  logic [1:0]                axi_bresp;
  logic                      axi_arvalid;
  logic                      axi_arready;
  logic [ADDR_BITS-1:0]      axi_araddr;
  logic [TRACKER_BITS-1:0]   axi_arid;
  logic [7:0]                axi_arlen;
  logic                      axi_rvalid;
  logic                      axi_rready;
  logic [SEG_BITS-1:0]       axi_rdata;
  logic [TRACKER_BITS-1:0]   axi_rid;
  logic [1:0]                axi_rresp;
  logic                      axi_rlast;

  logic                      cfg_req = 0;
  logic                      cfg_write = 0;
  logic [7:0]                cfg_addr = '0;
  logic [31:0]               cfg_wdata = '0;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;

  farsund_sbm dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .seg_in_valid    (seg_in_valid),
    .seg_in_ready    (seg_in_ready),
    .seg_in_data     (seg_in_data),
    .seg_in_queue    (seg_in_queue),
    .seg_in_lossless (seg_in_lossless),
    .seg_in_deadline (seg_in_deadline),
    .seg_in_pressure (seg_in_pressure),
    .seg_in_hold     (seg_in_hold),
    .seg_out_valid   (seg_out_valid),
    .seg_out_ready   (seg_out_ready),
    .seg_out_data    (seg_out_data),
    .seg_out_queue   (seg_out_queue),
    .seg_out_spilled (seg_out_spilled),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // The fabric side of the AXI port is reset with rst_core_n, as integration requires.
  sbm_tb_dram u_dram (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // reset edges, seen at clk_core
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  longint cfg_reset_cycle = 0;
  longint cfg_release_cycle = 0;
  logic   rst_core_seen = 0;
  logic   rst_cfg_seen = 0;
  bit     flush_due = 0;
  longint scan_exit_cycle = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n && rst_core_seen) begin
      core_reset_cycle = cycle;
      flush_due = 1;
    end
    if (rst_core_n && !rst_core_seen) core_release_cycle = cycle;
    rst_core_seen <= rst_core_n;
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && rst_cfg_seen) cfg_reset_cycle = cfg_cycle;
    if (rst_cfg_n && !rst_cfg_seen) cfg_release_cycle = cfg_cycle;
    rst_cfg_seen <= rst_cfg_n;
  end

  // pressure
  localparam int PRESSURE_LOW = 0;
  localparam int PRESSURE_HIGH = 1;
  localparam int PRESSURE_TOGGLE = 2;

  int          pressure_mode = PRESSURE_LOW;
  int unsigned pressure_period_low = 50;
  int unsigned pressure_period_high = 500;
  int unsigned pressure_timer = 0;
  int unsigned pressure_changes = 0;
  longint      pressure_change_cycle = 0;

  always @(posedge clk_core) begin
    logic next;
    next = seg_in_pressure;
    case (pressure_mode)
      PRESSURE_LOW: next = 0;
      PRESSURE_HIGH: next = 1;
      default: begin
        if (pressure_timer == 0) begin
          next = !seg_in_pressure;
          pressure_timer = pick(pressure_period_low, pressure_period_high);
        end else begin
          pressure_timer--;
        end
      end
    endcase
    if (next != seg_in_pressure) begin
      pressure_changes++;
      pressure_change_cycle = cycle;
    end
    seg_in_pressure <= next;
  end

  function automatic bit pressure_steady(int unsigned cycles, bit level);
    return seg_in_pressure == level && cycle >= pressure_change_cycle + cycles;
  endfunction

  // The time counter starts at 0 when the internal reset ends, at the ninth
  // edge after rst_core_n rises. The estimate may be one unit early.
  function automatic int unsigned time_now();
    return ((cycle - core_release_cycle - 9) / 16) % (1 << DEADLINE_BITS);
  endfunction

  // segment sink
  int unsigned sink_ready_pct = 100;
  bit          sink_stop = 1;

  always @(posedge clk_core) seg_out_ready <= !sink_stop && chance(sink_ready_pct);

  // scoreboard state
  logic [QUEUE_BITS-1:0] seg_queue [MAX_SEGS];
  bit                    seg_lossless [MAX_SEGS];
  bit                    seg_written [MAX_SEGS];
  bit                    seg_read [MAX_SEGS];
  bit                    seg_rule_known [MAX_SEGS];
  bit                    seg_rule_spill [MAX_SEGS];
  int unsigned           seg_time [MAX_SEGS];
  int unsigned           seg_pressure_changes [MAX_SEGS];
  int unsigned           seg_enable_changes [MAX_SEGS];

  int unsigned pending [QUEUES][$];
  longint      unread_writes [QUEUES][$];
  bit          queue_spilled [QUEUES];
  bit          last_spilled [QUEUES];
  int unsigned spill_bound [QUEUES];
  bit          lossless_seen [QUEUES];
  longint      last_out_cycle [QUEUES];

  int unsigned next_serial = 1;
  int unsigned epoch_first_serial = 1;
  int unsigned admitted_max = 0;
  int unsigned bound_history [16];
  int unsigned pending_total = 0;
  int unsigned accepted_count = 0;
  int unsigned accepted_upper = 0;
  int unsigned output_count = 0;
  int unsigned output_upper = 0;
  int unsigned spilled_out_count = 0;
  int unsigned writes_seen = 0;
  int unsigned beats_landed = 0;
  int unsigned lost_at_reset = 0;
  int unsigned delivered_queues [$];
  int          last_delivered = -1;

  // spill enable as software last set it
  bit          spill_enable_model = 0;
  int unsigned enable_changes = 0;
  bit          control_busy = 0;

  function automatic void clear_epoch();
    for (int q = 0; q < QUEUES; q++) begin
      lost_at_reset += pending[q].size();
      pending[q].delete();
      unread_writes[q].delete();
      queue_spilled[q] = 0;
      last_spilled[q] = 0;
      spill_bound[q] = 0;
      lossless_seen[q] = 0;
      last_out_cycle[q] = cycle;
    end
    pending_total = 0;
    epoch_first_serial = next_serial;
    spill_enable_model = 0;
    enable_changes++;
  endfunction

  initial clear_epoch();

  // segment source
  bit          source_on = 0;
  int unsigned source_rate = 100;
  int unsigned queue_low = 0;
  int unsigned queue_high = 15;
  int unsigned queue_step = 1;
  bit          queue_random = 0;
  int unsigned lossless_pct = 100;
  int unsigned deadline_low = 4000;
  int unsigned deadline_high = 4000;
  bit          honour_hold = 1;
  int unsigned queue_next = 0;
  int unsigned offer_serial = 0;

  logic [QUEUE_BITS-1:0]    directed_queue [$];
  bit                       directed_lossless [$];
  logic [DEADLINE_BITS-1:0] directed_deadline [$];

  function automatic void record_arrival();
    int unsigned serial;
    int unsigned q;
    serial = offer_serial;
    q = seg_in_queue;
    seg_queue[serial] = seg_in_queue;
    seg_lossless[serial] = seg_in_lossless;
    seg_written[serial] = 0;
    seg_read[serial] = 0;
    seg_rule_known[serial] = cycle >= pressure_change_cycle + 8 && !control_busy;
    seg_rule_spill[serial] = seg_in_pressure && spill_enable_model;
    seg_time[serial] = time_now();
    seg_pressure_changes[serial] = pressure_changes;
    seg_enable_changes[serial] = enable_changes;
    pending[q].push_back(serial);
    pending_total++;
    accepted_count++;
    if (q >= QUEUES / 2) accepted_upper++;
    if (seg_in_lossless) lossless_seen[q] = 1;
  endfunction

  function automatic int choose_queue();
    int unsigned span;
    int unsigned q;
    span = (queue_high - queue_low) / queue_step + 1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (queue_random) begin
        q = queue_low + queue_step * ($urandom % span);
      end else begin
        q = queue_low + queue_step * (queue_next % span);
        queue_next++;
      end
      if (!honour_hold || !seg_in_hold[q] || !rst_core_n) return q;
    end
    return -1;
  endfunction

  // The fabric holds its side of every port while scan_mode is high, because
  // the block then takes no clk_core edge.
  always @(posedge clk_core) if (!scan_mode) begin
    bit free;
    int q;
    free = !seg_in_valid;
    if (seg_in_valid && seg_in_ready) begin
      record_arrival();
      free = 1;
    end
    if (free) begin
      seg_in_valid <= 0;
      if (directed_queue.size() > 0) begin
        offer_serial = next_serial++;
        seg_in_valid <= 1;
        seg_in_queue <= directed_queue[0];
        seg_in_lossless <= directed_lossless[0];
        seg_in_deadline <= directed_deadline[0];
        seg_in_data <= segment_data(offer_serial, directed_queue[0]);
        void'(directed_queue.pop_front());
        void'(directed_lossless.pop_front());
        void'(directed_deadline.pop_front());
      end else if (source_on && chance(source_rate)) begin
        q = choose_queue();
        if (q >= 0) begin
          offer_serial = next_serial++;
          seg_in_valid <= 1;
          seg_in_queue <= q[QUEUE_BITS-1:0];
          seg_in_lossless <= chance(lossless_pct);
          seg_in_deadline <= DEADLINE_BITS'(pick(deadline_low, deadline_high));
          seg_in_data <= segment_data(offer_serial, q[QUEUE_BITS-1:0]);
        end
      end
    end
    if (next_serial >= MAX_SEGS - 1) begin
      fail("segment serial space exhausted, the run is too long");
      next_serial = 1;
    end
  end

  // Loop bounds in the runs are variables, not constants, so that the
  // simulator does not unroll hundreds of inlined calls.
  task automatic send(input int unsigned q, input bit lossless, input int unsigned deadline, input int unsigned count = 1);
    for (int unsigned i = 0; i < count; i++) begin
      directed_queue.push_back(q[QUEUE_BITS-1:0]);
      directed_lossless.push_back(lossless);
      directed_deadline.push_back(DEADLINE_BITS'(deadline));
    end
  endtask

  // count rounds over queues first_queue to first_queue + queues - 1
  task automatic send_rounds(input int unsigned first_queue, input int unsigned queues, input bit lossless,
                             input int unsigned deadline, input int unsigned rounds);
    for (int unsigned round = 0; round < rounds; round++)
      for (int unsigned q = first_queue; q < first_queue + queues; q++) send(q, lossless, deadline);
  endtask

  task automatic wait_sent(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((directed_queue.size() > 0 || seg_in_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) fail("directed segments not accepted in time");
  endtask

  // scoreboard checks
  // The merge pipeline and the segment-out stage hold fewer than this many
  // segments, so a departure event is sent after the transfer this many places
  // earlier on segment out.
  localparam int MERGE_DEPTH = 10;

  logic                  out_wait = 0;
  logic [SEG_BITS-1:0]   out_held_data;
  logic [QUEUE_BITS-1:0] out_held_queue;
  logic                  out_held_spilled;

  function automatic void observe_write();
    int unsigned serial;
    int unsigned q;
    serial = data_serial(axi_wdata);
    q = data_queue(axi_wdata);
    writes_seen++;
    if (!data_valid(axi_wdata) || serial >= next_serial || serial == 0 || seg_queue[serial] != q) begin
      fail($sformatf("AXI write data is not an accepted segment (serial %0d queue %0d)", serial, q));
      return;
    end
    if (serial < epoch_first_serial) begin
      fail($sformatf("AXI write of segment %0d, accepted before the last core reset", serial));
      return;
    end
    if (seg_written[serial]) fail($sformatf("segment %0d written to DRAM twice", serial));
    seg_written[serial] = 1;
    seg_rule_known[serial] &= pressure_changes == seg_pressure_changes[serial] && enable_changes == seg_enable_changes[serial];
    if (serial > admitted_max) admitted_max = serial;
    unread_writes[q].push_back(cycle);
  endfunction

  function automatic void observe_beat();
    int unsigned serial;
    int unsigned q;
    serial = data_serial(axi_rdata);
    q = data_queue(axi_rdata);
    if (!data_valid(axi_rdata) || serial >= next_serial || serial == 0) begin
      fail($sformatf("AXI read beat carries no known segment (ID %0d)", axi_rid));
      return;
    end
    seg_read[serial] = 1;
    beats_landed++;
    if (unread_writes[q].size() > 0) void'(unread_writes[q].pop_front());
  endfunction

  function automatic void observe_output();
    int unsigned q;
    int unsigned serial;
    int unsigned bound;
    bit known;
    q = seg_out_queue;
    if ($isunknown({seg_out_queue, seg_out_spilled})) begin
      fail("segment out queue or spilled flag unknown");
      return;
    end
    if (pending[q].size() == 0) begin
      fail($sformatf("segment out of queue %0d (data serial %0d) with nothing of that queue outstanding", q, data_serial(seg_out_data)));
      return;
    end
    serial = pending[q].pop_front();
    pending_total--;
    output_count++;
    if (q >= QUEUES / 2) output_upper++;
    last_out_cycle[q] = cycle;

    if (seg_out_data !== segment_data(serial, q[QUEUE_BITS-1:0])) begin
      if (data_valid(seg_out_data) && data_queue(seg_out_data) == q)
        fail($sformatf("queue %0d out of order: segment %0d left where %0d was due", q, data_serial(seg_out_data), serial));
      else
        fail($sformatf("queue %0d segment %0d left with wrong data (serial field %0d, queue field %0d)", q, serial, data_serial(seg_out_data), data_queue(seg_out_data)));
    end

    // The spilled flag must say whether the segment went through DRAM.
    if (seg_out_spilled !== seg_written[serial])
      fail($sformatf("queue %0d segment %0d left with spilled=%0d, but DRAM writes of it: %0d", q, serial, seg_out_spilled, seg_written[serial]));
    if (seg_out_spilled && !seg_read[serial])
      fail($sformatf("queue %0d segment %0d left as spilled before it was read back", q, serial));

    // A segment admitted while an earlier segment of its queue was still spilled must spill too.
    if (!seg_out_spilled && last_spilled[q] && serial <= spill_bound[q])
      fail($sformatf("queue %0d segment %0d took the on-chip path while its queue had spilled occupancy", q, serial));

    // With no spilled data in its queue, the flag, pressure and enable decide.
    if (!queue_spilled[q]) begin
      known = seg_rule_known[serial];
      if (!seg_out_spilled)
        known &= pressure_changes == seg_pressure_changes[serial] && enable_changes == seg_enable_changes[serial];
      if (!seg_lossless[serial] && seg_out_spilled)
        fail($sformatf("queue %0d segment %0d spilled without the lossless flag while its queue had no spilled data", q, serial));
      else if (seg_lossless[serial] && known && seg_out_spilled != seg_rule_spill[serial])
        fail($sformatf("queue %0d segment %0d spilled=%0d, but pressure and spill enable gave %0d", q, serial, seg_out_spilled, seg_rule_spill[serial]));
    end

    if (!seg_out_spilled && serial > admitted_max) admitted_max = serial;
    bound = output_count > MERGE_DEPTH ? bound_history[(output_count - MERGE_DEPTH) % 16] : 0;
    bound_history[output_count % 16] = admitted_max;
    if (seg_out_spilled) begin
      queue_spilled[q] = 1;
      spill_bound[q] = bound;
      spilled_out_count++;
      if (int'(q) != last_delivered) delivered_queues.push_back(q);
      last_delivered = q;
    end
    last_spilled[q] = seg_out_spilled;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && !scan_mode && axi_wvalid && axi_wready) observe_write();
    if (rst_core_n && !scan_mode && axi_rvalid && axi_rready && !u_dram.r_stray) observe_beat();
    if (rst_core_n && !scan_mode && seg_out_valid && seg_out_ready) observe_output();

    // segment out holds valid and payload until ready
    if (rst_core_n && out_wait && (!seg_out_valid || seg_out_data !== out_held_data || seg_out_queue !== out_held_queue || seg_out_spilled !== out_held_spilled))
      fail("segment out dropped or changed before seg_out_ready");
    out_wait <= rst_core_n && !scan_mode && seg_out_valid && !seg_out_ready;
    out_held_data <= seg_out_data;
    out_held_queue <= seg_out_queue;
    out_held_spilled <= seg_out_spilled;

    // Segments still inside the design when rst_core_n falls are lost, and
    // none of them may appear once the reset has reached the ports.
    if (flush_due && cycle >= core_reset_cycle + 8) begin
      flush_due = 0;
      clear_epoch();
    end

    // Every port is closed while the core is in reset. The internal reset
    // ends at the ninth or tenth edge after rst_core_n rises.
    if ((!rst_core_n && cycle >= core_reset_cycle + 6) || (rst_core_n && cycle < core_release_cycle + 8)) begin
      if (seg_in_ready !== 1'b0 || seg_out_valid !== 1'b0)
        fail("segment port open while rst_core_n is asserted");
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_bready !== 1'b0 || axi_rready !== 1'b0)
        fail("AXI valid or ready asserted while rst_core_n is asserted");
      if (seg_in_hold !== '0)
        fail("seg_in_hold set while rst_core_n is asserted");
    end

    // the regfile clear pass keeps segment in closed for 128 more cycles
    if (rst_core_n && cycle < core_release_cycle + 8 + 128 && seg_in_ready !== 1'b0)
      fail($sformatf("seg_in_ready high %0d cycles after rst_core_n released, inside the clear pass", cycle - core_release_cycle));

    // B and R ready again one cycle after the internal reset ends
    if (rst_core_n && cycle == core_release_cycle + 12 && (axi_bready !== 1'b1 || axi_rready !== 1'b1))
      fail("axi_bready or axi_rready still low after the core reset ended");

    // control outputs known once out of reset
    if (rst_core_n && cycle > core_release_cycle + 8 &&
        $isunknown({seg_in_ready, seg_out_valid, seg_in_hold, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready}))
      fail("control output unknown after reset");

    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  end

  // seg_in_hold rules, checked every 8 cycles
  always @(posedge clk_core) begin
    if (rst_core_n && cycle % 8 == 0 && cycle > core_release_cycle + 200 && !flush_due && !scan_mode && cycle > scan_exit_cycle + 32) begin
      if (pressure_steady(16, 1) && seg_in_hold !== '0)
        fail($sformatf("seg_in_hold %h set while seg_in_pressure is high", seg_in_hold));
      for (int q = 0; q < QUEUES; q++) begin
        if (seg_in_hold[q] && !lossless_seen[q])
          fail($sformatf("seg_in_hold[%0d] set, but the queue never had a lossless segment", q));
        if (pressure_steady(16, 0) && !seg_in_hold[q] && unread_writes[q].size() > 0 && cycle >= unread_writes[q][0] + 8)
          fail($sformatf("seg_in_hold[%0d] low while the queue has spilled data and pressure is low", q));
        if (seg_in_hold[q] && pending[q].size() == 0 && cycle > last_out_cycle[q] + 300)
          fail($sformatf("seg_in_hold[%0d] still set 300 cycles after its queue drained", q));
      end
    end
  end

  // register port host
  // Two synchronizer flops, the hold register and the ack register lie between
  // rst_cfg_n and a cleared cfg_ack.
  localparam int CFG_RESET_LATENCY = 5;

  bit     host_abort = 0;
  bit     host_now = 0;
  int unsigned host_ack_hold = 0;
  longint release_cfg_cycle = 0;
  bit     host_saw_ack = 0;
  longint host_ack_cycle = 0;
  longint host_req_cfg_cycle = 0;
  logic   cfg_ack_seen = 0;
  logic   cfg_req_seen = 0;

  always @(posedge clk_cfg) begin
    if (((!rst_cfg_n && cfg_cycle >= cfg_reset_cycle + CFG_RESET_LATENCY) || (rst_cfg_n && cfg_cycle < cfg_release_cycle + 8)) && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack high %0d clk_cfg cycles after rst_cfg_n fell", cfg_cycle - cfg_reset_cycle));
    if (rst_cfg_n && cfg_ack && !cfg_ack_seen && !cfg_req && !cfg_req_seen)
      fail("cfg_ack rose with no request");
    if (rst_cfg_n && cfg_ack && !cfg_ack_seen && cfg_req && cfg_cycle < host_req_cfg_cycle + 3)
      fail($sformatf("cfg_ack rose %0d clk_cfg cycles after the request, too soon to answer it", cfg_cycle - host_req_cfg_cycle));
    if (rst_cfg_n && cfg_cycle > cfg_reset_cycle + 8 && $isunknown(cfg_ack))
      fail("cfg_ack unknown after reset");
    cfg_ack_seen <= cfg_ack;
    cfg_req_seen <= cfg_req;
  end

  // The host works 1 ns after each clk_cfg edge: it drives its request there
  // and reads cfg_ack as the edge left it, clear of the edge itself.
  task automatic cfg_tick();
    @(posedge clk_cfg);
    #1;
  endtask

  // cfg_ack answers within 8 clk_cfg cycles while the core runs
  localparam int ACK_LIMIT = 8;

  function automatic bit core_settled(longint since);
    return rst_core_n && core_reset_cycle + 16 < since && core_release_cycle + 16 < since &&
           rst_cfg_n && cfg_release_cycle + 10 < host_req_cfg_cycle;
  endfunction

  // requests to the host, served one at a time
  bit          request_write [$];
  logic [7:0]  request_address [$];
  logic [31:0] request_data [$];
  bit          request_now [$];
  logic [31:0] reply_data = '0;
  bit          reply_done = 0;
  int unsigned requests_made = 0;
  int unsigned requests_served = 0;
  event        request_event;
  event        reply_event;

  // One four-phase access at a time. An access is not done when the host is
  // reset part way through. A request marked now is raised at once instead
  // of after the next edge. The request is dropped host_ack_hold clk_cfg
  // cycles after the acknowledge is seen.
  initial forever begin
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          now;
    int unsigned waited;
    longint      start;

    if (request_write.size() == 0) @(request_event);
    write = request_write.pop_front();
    address = request_address.pop_front();
    data = request_data.pop_front();
    now = request_now.pop_front();
    reply_done = 0;
    reply_data = '0;
    host_saw_ack = 0;

    if (!now) begin
      cfg_tick();
      waited = 0;
      while ((cfg_ack || !rst_cfg_n) && waited < 4000 && !host_abort) begin
        cfg_tick();
        waited++;
      end
    end

    if (!host_abort) begin
      cfg_req = 1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = data;
      host_req_cfg_cycle = cfg_cycle;
      start = cycle;
      waited = 0;
      do begin
        cfg_tick();
        waited++;
      end while (!cfg_ack && waited < 4000 && !host_abort);
      if (cfg_ack && waited > ACK_LIMIT + 1 && core_settled(start))
        fail($sformatf("cfg_ack rose %0d clk_cfg cycles after the request", waited));

      if (!host_abort && !cfg_ack) begin
        fail($sformatf("register access to %h not acknowledged", address));
        cfg_req = 0;
      end else if (!host_abort) begin
        host_saw_ack = 1;
        host_ack_cycle = cycle;
        reply_data = cfg_rdata;
        repeat (host_ack_hold) cfg_tick();
        cfg_req = 0;
        start = cycle;
        waited = 0;
        do begin
          cfg_tick();
          waited++;
        end while (cfg_ack && waited < 4000 && !host_abort);
        if (cfg_ack && !host_abort) fail($sformatf("cfg_ack of access to %h never fell", address));
        else if (!host_abort && waited > ACK_LIMIT + 1 && core_settled(start))
          fail($sformatf("cfg_ack fell %0d clk_cfg cycles after the request", waited));
        reply_done = 1;
      end
    end

    requests_served++;
    ->reply_event;
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int unsigned ticket;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    request_now.push_back(host_now);
    host_now = 0;
    ticket = ++requests_made;
    ->request_event;
    while (requests_served < ticket) @(reply_event);
    read_data = reply_data;
    done = reply_done;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    if (address == REG_CONTROL) begin
      control_busy = 1;
      enable_changes++;
    end
    cfg_access(1, address, data, unused, done);
    if (!done) fail($sformatf("register write to %h did not complete", address));
    if (address == REG_CONTROL) begin
      spill_enable_model = data[0];
      enable_changes++;
      control_busy = 0;
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    cfg_access(0, address, '0, data, done);
    if (!done) fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic wait_status_ready(input int unsigned limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[1] !== 1'b1 && cycle < start + limit_cycles);
    if (status[1] !== 1'b1) fail("STATUS.ready never set after reset");
  endtask

  task automatic set_region(input logic [19:0] region);
    reg_write(REG_BASE_HIGH, {24'h0, region[19:12]});
    reg_write(REG_BASE_LOW, {region[11:0], 20'h0});
    reg_expect(REG_BASE_HIGH, {24'h0, region[19:12]}, '1);
    reg_expect(REG_BASE_LOW, {region[11:0], 20'h0}, '1);
    u_dram.base = region;
  endtask

  task automatic enable_spill(input logic [19:0] region);
    set_region(region);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, '1);
  endtask

  // resets
  // Asserted at an arbitrary point of the cycle and released just after a
  // clk_core edge, in a cycle where the source offers a segment.
  task automatic pulse_core_reset(input int unsigned cycles);
    #(period_ns * ($urandom % 100) / 100.0);
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    if (!seg_in_valid && directed_queue.size() == 0) send(pick(0, 63), 1, 4000);
    repeat (2) @(posedge clk_core);
    #0.1;
    if (!seg_in_valid) fail("bench: no segment offered at the end of the core reset");
    rst_core_n = 1;
    release_cfg_cycle = cfg_cycle;
  endtask

  // The host is reset along with the port: it drops its request.
  task automatic pulse_cfg_reset(input int unsigned cfg_cycles);
    #(10.0 * ($urandom % 100) / 100.0);
    rst_cfg_n = 0;
    host_abort = 1;
    cfg_req = 0;
    repeat (cfg_cycles) cfg_tick();
    host_abort = 0;
    rst_cfg_n = 1;
    release_cfg_cycle = cfg_cycle;
  endtask

  task automatic start_up();
    rst_core_n = 0;
    rst_cfg_n = 0;
    sink_stop = 1;
    repeat (3) cfg_tick();
    rst_cfg_n = 1;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1;
    wait_status_ready(2000);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_STATUS, 32'h3, 32'h03FF_0003);
    sink_stop = 0;
  endtask

  // common steps
  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Waits until every accepted segment is out. It gives up when no segment
  // has left for limit cycles, since a backlog of small blocks drains at only
  // TRACKERS blocks per DRAM round trip.
  task automatic wait_drained(input int unsigned limit, input string what);
    longint quiet_since;
    int unsigned last_count;
    quiet_since = cycle;
    last_count = output_count;
    while (pending_total != 0 && cycle < quiet_since + limit) begin
      @(posedge clk_core);
      if (output_count != last_count) begin
        last_count = output_count;
        quiet_since = cycle;
      end
    end
    if (pending_total != 0) begin
      fail($sformatf("%s: %0d segments never left segment out (DRAM holds %0d unread blocks, %0d reads in flight)",
                     what, pending_total, u_dram.blocks_waiting, u_dram.reads_active));
      for (int q = 0; q < QUEUES; q++)
        if (pending[q].size() > 0)
          $display("  queue %0d: %0d left, oldest segment %0d", q, pending[q].size(), pending[q][0]);
    end
  endtask

  // Stop the source, let the sweep close every open block, and wait until
  // every segment is out and every slot is free again.
  task automatic drain(input int unsigned limit);
    logic [31:0] status;
    longint start;
    source_on = 0;
    wait_sent(20000);
    pressure_mode = PRESSURE_LOW;
    sink_stop = 0;
    sink_ready_pct = 100;
    u_dram.aw_stop = 0;
    u_dram.w_stop = 0;
    u_dram.ar_stop = 0;
    wait_drained(limit, "drain");
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while ((status[0] !== 1'b1 || status[25:16] !== 0) && cycle < start + 5000);
    if (status[0] !== 1'b1 || status[25:16] !== 0)
      fail($sformatf("STATUS %h after drain: slots still allocated", status));
    if (u_dram.reads_active != 0 || u_dram.blocks_waiting != 0)
      fail($sformatf("DRAM still holds %0d unread blocks and %0d reads after drain", u_dram.blocks_waiting, u_dram.reads_active));
  endtask

  task automatic check_counters(input int unsigned stray_b, input int unsigned stray_r, input int unsigned response_errors);
    reg_expect(REG_STRAY_B, stray_b, 32'hFFFF);
    reg_expect(REG_STRAY_R, stray_r, 32'hFFFF);
    reg_expect(REG_RESP_ERROR, response_errors, 32'hFFFF);
    reg_expect(REG_TAG_ERROR, 0, 32'hFFFF);
  endtask

  task automatic traffic_mixed();
    source_on = 1;
    source_rate = 70;
    queue_low = 0;
    queue_high = 47;
    queue_step = 1;
    queue_random = 1;
    lossless_pct = 70;
    deadline_low = 50;
    deadline_high = 6000;
    honour_hold = 1;
    pressure_mode = PRESSURE_TOGGLE;
    pressure_period_low = 30;
    pressure_period_high = 600;
    sink_stop = 0;
    sink_ready_pct = 80;
  endtask

  task automatic dram_rough();
    u_dram.aw_ready_pct = 70;
    u_dram.w_ready_pct = 70;
    u_dram.ar_ready_pct = 80;
    u_dram.b_delay_min = 2;
    u_dram.b_delay_max = 60;
    u_dram.jitter_max = 80;
    u_dram.r_gap_pct = 20;
    u_dram.r_order = 1;
    u_dram.beat_spacing = 1;
  endtask

  // throughput measurement
  bit          merge_window = 0;
  int unsigned merge_cycles = 0;
  int unsigned merge_transfers = 0;

  // Both paths count as holding data when a whole block has landed and is not
  // out yet, and at least four on-chip segments wait between the pins.
  always @(posedge clk_core) begin
    if (merge_window && seg_out_ready && beats_landed >= spilled_out_count + BLOCK_SEGS && accepted_upper >= output_upper + 4) begin
      merge_cycles++;
      if (seg_out_valid) merge_transfers++;
    end
  end

  // Admission rate at the pins, counted from the first transfer after
  // rate_window rises. A refusal is a cycle with seg_in_valid high and
  // seg_in_ready low. It is close when it comes less than RATE_SPACING cycles
  // after the previous refusal of the window.
  localparam int RATE_CYCLES = 1500;
  localparam int RATE_SPACING = 128;

  bit          rate_window = 0;
  bit          rate_started = 0;
  int unsigned rate_cycles = 0;
  int unsigned rate_accepted = 0;
  int unsigned rate_refused = 0;
  int unsigned rate_close = 0;
  int unsigned rate_idle = 0;
  longint      rate_last_refusal = 0;
  longint      rate_nearest = 0;

  always @(posedge clk_core) begin
    if (rate_window && rate_cycles < RATE_CYCLES && (rate_started || (seg_in_valid && seg_in_ready))) begin
      rate_started = 1;
      rate_cycles++;
      if (!seg_in_valid) begin
        rate_idle++;
      end else if (seg_in_ready) begin
        rate_accepted++;
      end else begin
        if (rate_refused > 0 && (rate_nearest == 0 || cycle - rate_last_refusal < rate_nearest))
          rate_nearest = cycle - rate_last_refusal;
        if (rate_refused > 0 && cycle < rate_last_refusal + RATE_SPACING) rate_close++;
        rate_refused++;
        rate_last_refusal = cycle;
      end
    end
  end

  // Sustained traffic, measured in three phases: all traffic spilling, a
  // backlog of blocks refetched with no input, and the merge with both paths
  // busy.
  task automatic test_workload();
    int unsigned start_count;
    int unsigned start_writes;
    int unsigned start_beats;
    longint start;
    real spill_pct;
    real refetch_gbps;
    real merge_pct;

    start_up();
    enable_spill(REGION_A);
    u_dram.b_delay_min = 8;
    u_dram.b_delay_max = 24;

    pressure_mode = PRESSURE_HIGH;
    source_on = 1;
    source_rate = 100;
    queue_low = 0;
    queue_high = 15;
    queue_random = 0;
    lossless_pct = 100;
    deadline_low = 8000;
    deadline_high = 8000;
    sink_ready_pct = 100;
    wait_cycles(1500);
    start_count = accepted_count;
    start_writes = writes_seen;
    wait_cycles(4000);
    spill_pct = 100.0 * (accepted_count - start_count) / 4000.0;
    $display("workload: %0d segments in, %0d DRAM writes in 4000 cycles", accepted_count - start_count, writes_seen - start_writes);

    // backlog with segment out stopped
    sink_stop = 1;
    start_count = accepted_count;
    start = cycle;
    while (accepted_count < start_count + 128 * BLOCK_SEGS && cycle < start + 20000) @(posedge clk_core);
    source_on = 0;
    wait_cycles(1000);
    $display("workload: %0d blocks wait in DRAM", u_dram.blocks_waiting);

    // refetch with no input
    sink_stop = 0;
    wait_cycles(600);
    start_beats = beats_landed;
    start = cycle;
    while (u_dram.blocks_waiting > 3 * TRACKERS && cycle < start + 2500) @(posedge clk_core);
    refetch_gbps = real'(beats_landed - start_beats) * SEG_BITS * 0.9375 / real'(cycle - start);
    $display("workload: %0d beats in %0d cycles, mean round trip %0d cycles, longest %0d",
             beats_landed - start_beats, cycle - start,
             u_dram.reads_done == 0 ? 0 : u_dram.round_trip_sum / u_dram.reads_done, u_dram.round_trip_max);
    if (cycle - start < 1000) fail("workload: refetch backlog too small to measure");

    // merge with both paths busy
    queue_low = QUEUES / 2;
    queue_high = QUEUES - 1;
    lossless_pct = 0;
    source_on = 1;
    wait_cycles(200);
    merge_window = 1;
    start = cycle;
    while (u_dram.blocks_waiting > 0 && cycle < start + 1500) @(posedge clk_core);
    merge_window = 0;
    merge_pct = merge_cycles == 0 ? 0.0 : 100.0 * merge_transfers / merge_cycles;
    $display("workload: merge measured over %0d cycles", merge_cycles);
    if (merge_cycles < 500) fail("workload: too few cycles with both merge paths busy");

    drain(20000);
    check_counters(0, 0, 0);

    $display("FIGURE merge_pct %0.2f", merge_pct);
    $display("FIGURE spill_pct %0.2f", spill_pct);
    $display("FIGURE refetch_gbps %0.1f", refetch_gbps);
    $display("FIGURE trackers %0d", TRACKERS);
  endtask

  // rst_core_n alone, in mid-traffic and in every window of a register write.
  task automatic test_reset_core();
    int unsigned windows = 9;
    logic [31:0] value;
    logic [31:0] write_value;
    bit done;
    bit first_done;
    longint assert_cycle;
    longint release_cycle;
    longint ack_cycle;
    longint write_end_cycle;
    int unsigned first_in_cycle = 0;
    bit saw_ack;

    start_up();
    enable_spill(REGION_A);
    dram_rough();
    traffic_mixed();

    for (int window = 0; window < windows; window++) begin
      ack_cycle = 0;
      wait_cycles(800);
      reg_write(REG_HORIZON, 32'h0000_0A50 + window);
      write_value = 32'h0000_05A0 + window;

      // writes whose AW is taken and W is not, and reads in flight
      u_dram.w_stop = window % 2 == 0;
      wait_cycles(40);
      $display("reset_core %0d: %0d writes and %0d reads outstanding", window, u_dram.writes_in_flight(), u_dram.reads_active);

      saw_ack = 0;
      fork
        begin
          cfg_access(1, REG_HORIZON, write_value, value, done);
          saw_ack = host_saw_ack;
          ack_cycle = host_ack_cycle;
          write_end_cycle = cycle;
        end
        begin
          // windows 0 to 6 count clk_cfg cycles from the request, 7 waits for
          // the ack, and 8 for the ack to fall
          @(posedge cfg_req);
          if (window < 7) begin
            repeat (window) @(posedge clk_cfg);
          end else if (window == 7) begin
            @(posedge cfg_ack);
          end else begin
            @(negedge cfg_req);
          end
          assert_cycle = cycle;
          pulse_core_reset(40 + pick(0, 20));
          release_cycle = cycle;
        end
      join
      u_dram.w_stop = 0;
      if (!done) fail($sformatf("reset_core %0d: register write never completed", window));

      // A register access in the first clk_cfg cycle after the reset. A write
      // that waited through the reset takes that cycle itself. A write that was
      // acknowledged during the reset may still be dropping its request when
      // rst_core_n rises, so the read follows that handshake at once.
      first_done = 0;
      if (ack_cycle < release_cycle) begin
        cfg_access(0, REG_ID, '0, value, first_done);
        if (write_end_cycle <= release_cycle) begin
          first_in_cycle++;
          if (host_req_cfg_cycle > release_cfg_cycle + 1)
            fail($sformatf("bench: reset_core %0d first request %0d clk_cfg cycles late", window, host_req_cfg_cycle - release_cfg_cycle));
        end
        if (value !== ID_VALUE) fail($sformatf("reset_core %0d: first read after reset gave ID %h", window, value));
      end

      wait_status_ready(2000);
      reg_read(REG_HORIZON, value);
      if (ack_cycle < assert_cycle) begin
        if (value !== HORIZON_RESET)
          fail($sformatf("reset_core %0d: HORIZON %h after a write done before the reset, expected the reset value", window, value));
      end else if (ack_cycle > release_cycle + 16) begin
        if (value !== write_value)
          fail($sformatf("reset_core %0d: HORIZON %h, the write held over the reset should have given %h", window, value, write_value));
      end else if (value !== write_value && value !== HORIZON_RESET) begin
        fail($sformatf("reset_core %0d: HORIZON %h is neither the written nor the reset value", window, value));
      end
      reg_expect(REG_CONTROL, 0, '1);
      reg_expect(REG_BASE_LOW, 0, '1);
      reg_expect(REG_BASE_HIGH, 0, '1);
      enable_spill(window % 2 == 0 ? REGION_A : REGION_B);
    end

    drain(30000);
    check_counters(0, 0, 0);
    $display("reset_core: %0d segments lost inside the design at resets, %0d first reads raised in the first clk_cfg cycle",
             lost_at_reset, first_in_cycle);
  endtask

  // rst_cfg_n alone, in every window of a register write, while the core
  // keeps moving traffic.
  task automatic test_reset_cfg();
    int unsigned windows = 12;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] old_value;
    logic [31:0] write_value;
    bit done;
    bit saw_ack;

    start_up();
    enable_spill(REGION_A);
    dram_rough();
    traffic_mixed();
    source_rate = 100;
    honour_hold = 0;

    for (int window = 0; window < windows; window++) begin
      wait_cycles(300);
      old_value = 32'h0000_0A50 + window;
      write_value = 32'h0000_05A0 + window;
      reg_write(REG_HORIZON, old_value);
      reg_expect(REG_HORIZON, old_value, '1);

      saw_ack = 0;
      fork
        begin
          if (window < 11) begin
            cfg_access(1, REG_HORIZON, write_value, value, done);
            saw_ack = host_saw_ack;
          end
        end
        begin
          // windows 0 to 8 count clk_cfg cycles from the request, 9 waits for
          // the ack, 10 for the request to fall, and 11 resets an idle port
          if (window < 11) @(posedge cfg_req);
          if (window < 9) begin
            repeat (window) @(posedge clk_cfg);
          end else if (window == 9) begin
            @(posedge cfg_ack);
          end else if (window == 10) begin
            @(negedge cfg_req);
          end
          pulse_cfg_reset(CFG_RESET_LATENCY + 1 + pick(0, 3));
        end
      join

      // A new request is raised as rst_cfg_n rises, or in the first clk_cfg
      // cycle after the internal reset ends (ninth or tenth edge), in turn.
      // The core sees a segment in the same cycle.
      if (window % 2 == 1) repeat (9) cfg_tick();
      if (!seg_in_valid) fail($sformatf("bench: reset_cfg %0d offers no segment as the reset ends", window));
      host_now = 1;
      cfg_access(0, REG_HORIZON, '0, value, done);
      if (!done) fail($sformatf("reset_cfg %0d: first access after the reset did not complete", window));
      if (host_req_cfg_cycle != release_cfg_cycle + 9 * (window % 2))
        fail($sformatf("bench: reset_cfg %0d first request %0d clk_cfg cycles late", window, host_req_cfg_cycle - release_cfg_cycle));
      reg_read(REG_HORIZON, again);
      if (value !== again)
        fail($sformatf("reset_cfg %0d: first read after the reset gave %h, the next %h", window, value, again));
      if (saw_ack && again !== write_value)
        fail($sformatf("reset_cfg %0d: HORIZON %h after an acknowledged write of %h", window, again, write_value));
      else if (again !== write_value && again !== old_value)
        fail($sformatf("reset_cfg %0d: HORIZON %h is neither %h nor %h", window, again, old_value, write_value));
      reg_expect(REG_CONTROL, 1, '1);
      reg_expect(REG_BASE_LOW, {REGION_A[11:0], 20'h0}, '1);
      reg_expect(REG_BASE_HIGH, {24'h0, REGION_A[19:12]}, '1);
    end

    drain(30000);
    check_counters(0, 0, 0);
  endtask

  task automatic wait_stray_r(input int unsigned limit);
    longint start;

    start = cycle;
    while ((u_dram.stray_r_wanted > 0 || u_dram.stray_r_phase != 0) && cycle < start + limit) @(posedge clk_core);
    if (u_dram.stray_r_wanted > 0 || u_dram.stray_r_phase != 0)
      fail($sformatf("bench: %0d stray R beats still to send after %0d cycles", u_dram.stray_r_wanted, limit));
  endtask

  // A read is outstanding only once its AR has been accepted at the pins, so an
  // R beat on the ID of an AR that still waits for arready is stray. Each aim
  // holds arready low once an AR is presented and sends one stray beat on its
  // ID. Every other aim keeps the AR waiting until STRAY_R has been read, so
  // the count is seen to rise before the real read is issued. The scoreboard
  // catches the stray data if it is taken into the block.
  task automatic aim_stray_beats(input int unsigned aims);
    longint start;
    int unsigned expected;

    for (int unsigned aim = 0; aim < aims; aim++) begin
      u_dram.aimed_hold = aim % 2 == 0;
      u_dram.aimed_r_wanted = 1;
      start = cycle;
      while (u_dram.aimed_phase != 4 && cycle < start + 20000) @(posedge clk_core);
      if (u_dram.aimed_phase != 4) begin
        fail($sformatf("bench: stray beat %0d found no waiting AR in %0d cycles", aim, cycle - start));
        u_dram.aimed_hold = 0;
        u_dram.aimed_r_wanted = 0;
        return;
      end

      if (u_dram.aimed_hold) begin
        expected = u_dram.stray_r_sent + u_dram.aimed_r_sent;
        reg_expect(REG_STRAY_R, expected, 32'hFFFF);
        if (!axi_arvalid || axi_arready || axi_arid != u_dram.aimed_id[TRACKER_BITS-1:0])
          fail($sformatf("bench: AR on ID %0d no longer waiting after the STRAY_R read", u_dram.aimed_id));
        u_dram.aimed_hold = 0;
      end

      start = cycle;
      while (u_dram.aimed_phase != 0 && cycle < start + 2000) @(posedge clk_core);
      if (u_dram.aimed_phase != 0) fail($sformatf("bench: AR on ID %0d not taken after stray beat %0d", u_dram.aimed_id, aim));
      wait_cycles(pick(20, 400));
    end
  endtask

  // The register map, then error responses and stray responses in traffic.
  task automatic test_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    int unsigned elapsed;
    int unsigned stray_b;
    int unsigned stray_r;
    int unsigned aims = 8;
    longint start;
    logic [7:0] unmapped [$] = '{8'h07, 8'h0C, 8'h0F, 8'h10, 8'h80, 8'hFF};
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};

    start_up();

    // reset values
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_CONTROL, 0, '1);
    reg_expect(REG_BASE_LOW, 0, '1);
    reg_expect(REG_BASE_HIGH, 0, '1);
    reg_expect(REG_HORIZON, HORIZON_RESET, '1);
    reg_expect(REG_STATUS, 32'h3, 32'h03FF_0003);
    check_counters(0, 0, 0);

    // Writable fields. Every bit of every register is written with both
    // values while its neighbours hold the other, and read back.
    for (int i = 0; i < patterns.size(); i++) begin
      reg_write(REG_CONTROL, patterns[i]);
      reg_write(REG_BASE_LOW, patterns[i]);
      reg_write(REG_BASE_HIGH, patterns[i]);
      reg_write(REG_HORIZON, patterns[i]);
      reg_expect(REG_CONTROL, patterns[i] & 32'h0000_0001, '1);
      reg_expect(REG_BASE_LOW, patterns[i] & 32'hFFF0_0000, '1);
      reg_expect(REG_BASE_HIGH, patterns[i] & 32'h0000_00FF, '1);
      reg_expect(REG_HORIZON, patterns[i] & 32'h0000_FFFF, '1);
    end
    reg_write(REG_CONTROL, 0);
    reg_write(REG_BASE_LOW, '1);
    reg_write(REG_BASE_HIGH, '1);
    reg_write(REG_HORIZON, HORIZON_RESET);

    // read-only and unmapped addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, 32'h03FF_0003);
    for (int i = 0; i < unmapped.size(); i++) begin
      reg_write(unmapped[i], '1);
      reg_expect(unmapped[i], 0, '1);
    end
    reg_expect(REG_CONTROL, 0, '1);
    reg_expect(REG_BASE_LOW, 32'hFFF0_0000, '1);
    reg_expect(REG_BASE_HIGH, 32'h0000_00FF, '1);
    reg_expect(REG_HORIZON, HORIZON_RESET, '1);

    // TIME counts units of 16 cycles
    reg_read(REG_TIME, first);
    start = cycle;
    wait_cycles(1600);
    reg_read(REG_TIME, second);
    elapsed = (second[15:0] - first[15:0]) & 16'hFFFF;
    if (elapsed < (cycle - start) / 16 - 4 || elapsed > (cycle - start) / 16 + 4)
      fail($sformatf("TIME advanced %0d units in %0d cycles", elapsed, cycle - start));
    if (second[31:16] !== 0) fail($sformatf("TIME upper half %h", second[31:16]));

    // traffic with error responses and stray responses
    enable_spill(REGION_B);
    dram_rough();
    u_dram.b_error_every = 7;
    u_dram.r_error_every = 13;
    traffic_mixed();
    wait_cycles(2000);
    reg_read(REG_STATUS, status);
    if (u_dram.blocks_waiting > 0 && (status[0] !== 1'b0 || status[25:16] == 0))
      fail($sformatf("STATUS %h while %0d blocks sit in DRAM", status, u_dram.blocks_waiting));

    // stray beats in traffic, then idle
    u_dram.stray_r_wanted = TRACKERS;
    wait_stray_r(10000);
    wait_cycles(500);
    source_on = 0;
    wait_sent(2000);
    wait_cycles(300);
    u_dram.stray_b_wanted = 3;
    u_dram.stray_r_wanted = TRACKERS;
    wait_stray_r(10000);
    wait_cycles(500);
    traffic_mixed();
    wait_cycles(2000);
    aim_stray_beats(aims);
    drain(30000);
    stray_b = u_dram.stray_b_sent;
    stray_r = u_dram.stray_r_sent + u_dram.aimed_r_sent;
    if (stray_b != 3 || stray_r != 2 * TRACKERS + aims)
      fail($sformatf("bench: injected %0d stray B and %0d stray R beats", stray_b, stray_r));
    for (int id = 0; id < TRACKERS; id++)
      if (u_dram.stray_r_on_id[id] != 1)
        fail($sformatf("bench: %0d stray R beats on idle tracker ID %0d", u_dram.stray_r_on_id[id], id));
    check_counters(stray_b, stray_r, u_dram.b_errors + u_dram.r_errors);
    $display("registers: %0d B and %0d R error responses, %0d stray B, %0d stray R (%0d on an ID whose AR waited)",
             u_dram.b_errors, u_dram.r_errors, stray_b, stray_r, u_dram.aimed_r_sent);

    // counters clear on any write
    reg_write(REG_STRAY_B, 32'h1234);
    reg_write(REG_STRAY_R, 0);
    reg_write(REG_RESP_ERROR, '1);
    reg_write(REG_TAG_ERROR, 0);
    check_counters(0, 0, 0);
  endtask

  // With pressure high, a block whose deadline lies beyond HORIZON stays open,
  // and closes once HORIZON reaches it. Queues queue and queue + 1 use both
  // banks. Segment out may be stopped, so a close is seen as the queue's next
  // segment opening a new block in DRAM.
  task automatic check_horizon(input int unsigned queue, input string what);
    int unsigned opened [2];

    for (int b = 0; b < 2; b++) begin
      opened[b] = u_dram.queue_blocks[queue + b];
      send(queue + b, 1, 30000, 3);
    end
    wait_sent(500);
    wait_cycles(1500);
    for (int b = 0; b < 2; b++) send(queue + b, 1, 30000);
    wait_sent(500);
    wait_cycles(200);
    for (int b = 0; b < 2; b++)
      if (u_dram.queue_blocks[queue + b] != opened[b] + 1)
        fail($sformatf("%s: block of queue %0d closed by the sweep while its deadline was beyond the horizon", what, queue + b));

    // a horizon just past the 30000-unit deadlines
    reg_write(REG_HORIZON, 30100);
    wait_cycles(1000);
    for (int b = 0; b < 2; b++) send(queue + b, 1, 50);
    wait_sent(500);
    wait_cycles(200);
    for (int b = 0; b < 2; b++)
      if (u_dram.queue_blocks[queue + b] != opened[b] + 2)
        fail($sformatf("%s: block of queue %0d still open once its deadline was inside the horizon", what, queue + b));
    reg_write(REG_HORIZON, HORIZON_RESET);
  endtask

  // Blocks closed by the sweep: near the deadline, when overdue, and at once
  // when pressure is low. Then arrivals racing the sweep on one row.
  task automatic test_sweep();
    longint first;
    longint start;
    int unsigned reads;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    check_horizon(10, "sweep");

    // quiet queue, closed once its deadline is inside the horizon
    reg_write(REG_HORIZON, 64);
    first = cycle;
    send(5, 1, 400, 5);
    wait_sent(200);
    while (u_dram.queue_reads[5] == 0 && cycle < first + 8000) @(posedge clk_core);
    start = cycle;
    if (u_dram.queue_reads[5] == 0) fail("sweep: block of queue 5 never refetched");
    else if (cycle < first + (400 - 64 - 2) * 16)
      fail($sformatf("sweep: block of queue 5 refetched %0d cycles after its segments, before its deadline was inside the horizon", cycle - first));
    wait_drained(3000, "sweep close by horizon");
    $display("sweep: horizon close refetched %0d cycles after arrival", start - first);

    // overdue
    reg_write(REG_HORIZON, 0);
    first = cycle;
    send(6, 1, 30, 3);
    wait_sent(200);
    while (u_dram.queue_reads[6] == 0 && cycle < first + 4000) @(posedge clk_core);
    if (u_dram.queue_reads[6] == 0) fail("sweep: overdue block of queue 6 never refetched");
    else if (cycle < first + 29 * 16)
      fail($sformatf("sweep: block of queue 6 refetched %0d cycles after arrival, before it was overdue", cycle - first));
    wait_drained(3000, "sweep close when overdue");

    // far deadline: open while pressure is high, closed once it is low
    send(7, 1, 30000, 4);
    wait_sent(200);
    wait_cycles(1500);
    if (u_dram.queue_reads[7] != 0) fail("sweep: block of queue 7 closed with pressure high and its deadline far away");
    pressure_mode = PRESSURE_LOW;
    first = cycle;
    wait_drained(3000, "sweep close with pressure low");
    $display("sweep: pressure-low close delivered %0d cycles after pressure fell", cycle - first);

    // queues 8 and 9 share a row: one segment every two or three cycles while
    // the sweep closes their blocks, and pressure moves under them
    pressure_mode = PRESSURE_HIGH;
    send(8, 1, 4000);
    send(9, 1, 4000);
    wait_sent(100);
    wait_cycles(20);
    pressure_mode = PRESSURE_TOGGLE;
    pressure_period_low = 20;
    pressure_period_high = 400;
    start = cycle;
    while (cycle < start + 12000) begin
      send(pick(8, 9), 1, pick(100, 4000));
      wait_sent(2000);
      wait_cycles(($urandom % 8 == 0) ? pick(1, 300) : pick(0, 2));
    end
    drain(20000);
    check_counters(0, 0, 0);
  endtask

  // Refetch order by deadline. With segment out stopped, 17 full blocks fill
  // the 16 landing slots and the pick register. They are larger than the merge
  // pipeline, so none of them frees its slot. Then 16 one-segment blocks
  // (group A) and after them 27 more with later deadlines (group B) are
  // committed. Group A and the first 15 of group B fill the window, and the
  // rest of group B waits in the commit list and enters the window as picks
  // free its entries, well before the last block of group A leaves. Once
  // segment out runs, all 43 must be read in deadline order.
  //
  // Segments are sent in deadline order, one unit apart, so a later arrival
  // never has the earlier stored deadline and most pairs in a group lie within
  // a few units of each other. Queue numbers are shuffled against deadlines in
  // each group, so commit order and window entries differ from deadline order.
  task automatic check_deadline_order();
    localparam int GROUP_A = 16;
    localparam int BLOCKS = GROUP_A + 27;
    localparam int FIRST_QUEUE = 160;
    int unsigned rank_queue [BLOCKS];
    int unsigned rank_of [QUEUES];
    int unsigned swap;
    int unsigned other;
    int unsigned last_rank;
    int unsigned seen;
    int unsigned q;

    for (int k = 0; k < BLOCKS; k++) rank_queue[k] = FIRST_QUEUE + k;
    for (int k = BLOCKS - 1; k > 0; k--) begin
      other = k < GROUP_A ? $urandom % (k + 1) : GROUP_A + $urandom % (k - GROUP_A + 1);
      swap = rank_queue[k];
      rank_queue[k] = rank_queue[other];
      rank_queue[other] = swap;
    end
    for (int k = 0; k < BLOCKS; k++) rank_of[rank_queue[k]] = k;

    sink_stop = 1;
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    send_rounds(130, LAND_SLOTS + 1, 1, 30000, BLOCK_SEGS);
    wait_sent(3000);
    wait_cycles(1500);
    for (int k = 0; k < BLOCKS; k++) begin
      send(rank_queue[k], 1, 1000 + k);
      if (k == GROUP_A - 1) begin
        wait_sent(500);
        wait_cycles(1500);
      end
    end
    wait_sent(500);
    wait_cycles(1500);
    for (int k = 0; k < BLOCKS; k++)
      if (u_dram.queue_reads[rank_queue[k]] != 0)
        fail($sformatf("bench: order_stall block of queue %0d read before segment out restarted", rank_queue[k]));

    u_dram.read_queues.delete();
    sink_stop = 0;
    wait_drained(8000, "deadline order");
    last_rank = 0;
    seen = 0;
    for (int i = 0; i < u_dram.read_queues.size(); i++) begin
      q = u_dram.read_queues[i];
      if (q < FIRST_QUEUE || q >= FIRST_QUEUE + BLOCKS) continue;
      if (seen > 0 && rank_of[q] < last_rank)
        fail($sformatf("order_stall: block of queue %0d (deadline rank %0d) read after rank %0d", q, rank_of[q], last_rank));
      last_rank = rank_of[q];
      seen++;
    end
    if (seen != BLOCKS) fail($sformatf("order_stall: %0d of %0d deadline-order blocks read", seen, BLOCKS));
  endtask

  // On-chip segments are offered one at a time, spaced by gap cycles, while
  // segment out is stopped, until the block takes no more. Once segment out
  // runs again, the merge must send the segments held inside the block on
  // consecutive cycles. Consecutive segments use different queues, because
  // admission takes back-to-back segments of one queue at only two in three
  // cycles.
  task automatic check_onchip_restart(input int unsigned gap);
    int unsigned queue = 200;
    int unsigned held;
    int unsigned first_out;
    int unsigned span;
    longint start;

    wait_drained(5000, "onchip_restart");
    sink_stop = 1;
    wait_cycles(10);
    do begin
      send(queue, 0, 4000);
      queue = queue == 215 ? 200 : queue + 1;
      start = cycle;
      while ((directed_queue.size() > 0 || seg_in_valid) && cycle < start + 60) @(posedge clk_core);
      if (seg_in_valid) break;
      wait_cycles(gap);
    end while (pending_total < 64);
    wait_cycles(20);
    held = pending_total;
    if (held < 4 || held >= 64)
      fail($sformatf("onchip_restart gap %0d: %0d on-chip segments held with segment out stopped", gap, held));

    first_out = output_count;
    sink_ready_pct = 100;
    sink_stop = 0;
    start = cycle;
    while (output_count == first_out && cycle < start + 100) @(negedge clk_core);
    span = 1;
    while (output_count < first_out + held && span < held + 100) begin
      @(negedge clk_core);
      span++;
    end
    if (span != held)
      fail($sformatf("onchip_restart gap %0d: %0d held on-chip segments took %0d cycles on segment out with seg_out_ready high", gap, held, span));
    else
      $display("order_stall: onchip_restart gap %0d, %0d held segments left on consecutive cycles", gap, held);
    wait_drained(2000, "onchip_restart");
  endtask

  // A queue waits on the on-chip path with segment out stopped, pressure
  // rises and its next segments spill, land and must still wait.
  task automatic test_order_stall();
    int unsigned queue;
    int unsigned rounds = 4;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_LOW;
    check_onchip_restart(16);
    check_onchip_restart(2);
    check_onchip_restart(0);
    for (int round = 0; round < rounds; round++) begin
      queue = 20 + round;
      sink_stop = 1;
      send_rounds(100, round + 1, 0, 4000, 1);
      send(queue, 1, 4000, round % 2 + 1);
      wait_sent(200);
      wait_cycles(20);
      pressure_mode = PRESSURE_HIGH;
      wait_cycles(16);
      send(queue, 1, 4000, 5 + 10 * round);
      wait_sent(2000);
      wait_cycles(100);
      pressure_mode = PRESSURE_LOW;
      wait_cycles(3000);
      if (u_dram.queue_reads[queue] == 0) fail($sformatf("order_stall: spilled block of queue %0d not refetched during the stall", queue));
      sink_ready_pct = round == 2 ? 50 : 100;
      sink_stop = 0;
      wait_drained(5000, "order_stall");
    end
    check_deadline_order();
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // Segment out stopped for longer than half the deadline range, with
  // deadlines spread over the whole range.
  task automatic test_deadline_wrap();
    int unsigned deadlines [8] = '{0, 5, 1000, 16000, 32767, 40000, 22000, 8000};
    localparam longint HALF_RANGE_CYCLES = 32768 * 16;
    int unsigned queues = 40;
    longint start;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    sink_stop = 1;
    start = cycle;
    for (int q = 0; q < queues; q++) send(40 + q, 1, deadlines[q % 8], BLOCK_SEGS);
    send_rounds(100, 3, 0, 0, 1);
    wait_sent(10000);

    // more batches as the time counter moves on, so stored deadlines cover
    // the whole 16-bit range
    wait_cycles(11000 * 16);
    send(80, 1, 22000, BLOCK_SEGS);
    send(81, 1, 0, 8);
    wait_sent(2000);
    wait_cycles(11000 * 16);
    send(82, 1, 22000, BLOCK_SEGS);
    send(83, 1, 7, 3);
    wait_sent(2000);
    wait_cycles(8000 * 16);
    send(84, 1, 32767, BLOCK_SEGS);
    wait_sent(2000);

    // Once now has passed half the range, the sweep's close window no longer
    // wraps around zero.
    while (cycle < core_release_cycle + HALF_RANGE_CYCLES + 400) @(posedge clk_core);
    $display("deadline_wrap: horizon check from cycle %0d, stall ends at %0d", cycle, start + HALF_RANGE_CYCLES + 8000);
    check_horizon(85, "deadline_wrap");
    if (cycle >= start + HALF_RANGE_CYCLES + 8000) fail("bench: deadline_wrap horizon check outlasted the stall");
    while (cycle < start + HALF_RANGE_CYCLES + 8000) @(posedge clk_core);

    sink_stop = 0;
    wait_drained(20000, "deadline_wrap after the stall");
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // One heavy queue, many more blocks than trackers and landing slots, with
  // R beats interleaved one by one against a continuous merge.
  task automatic test_one_queue();
    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    u_dram.r_order = 2;
    u_dram.beat_spacing = 2;
    u_dram.jitter_max = 60;
    source_on = 1;
    source_rate = 100;
    queue_low = 3;
    queue_high = 3;
    lossless_pct = 100;
    deadline_low = 3000;
    deadline_high = 6000;
    sink_ready_pct = 100;
    wait_cycles(4000);
    sink_ready_pct = 60;
    wait_cycles(2000);
    sink_stop = 1;
    wait_cycles(2000);
    sink_stop = 0;
    sink_ready_pct = 100;
    u_dram.r_order = 1;
    u_dram.r_gap_pct = 15;
    wait_cycles(2000);
    drain(20000);
    check_counters(0, 0, 0);
  endtask

  // The source offers a segment of queues first_queue to last_queue in turn
  // in every cycle, until RATE_CYCLES have been counted.
  task automatic measure_rate(input string what, input int unsigned first_queue, input int unsigned last_queue);
    longint start;

    source_rate = 100;
    queue_low = first_queue;
    queue_high = last_queue;
    queue_step = 1;
    queue_random = 0;
    queue_next = 0;
    lossless_pct = 100;
    deadline_low = 8000;
    deadline_high = 8000;
    sink_stop = 0;
    sink_ready_pct = 100;
    rate_started = 0;
    rate_cycles = 0;
    rate_accepted = 0;
    rate_refused = 0;
    rate_close = 0;
    rate_idle = 0;
    rate_nearest = 0;
    rate_window = 1;
    source_on = 1;
    start = cycle;
    while (rate_cycles < RATE_CYCLES && cycle < start + 4 * RATE_CYCLES) @(posedge clk_core);
    rate_window = 0;
    source_on = 0;
    wait_sent(1000);

    if (rate_cycles < RATE_CYCLES)
      fail($sformatf("queue_rate %s: only %0d cycles counted from the first transfer", what, rate_cycles));
    if (rate_idle > 0)
      fail($sformatf("bench: queue_rate %s, the source left %0d of %0d cycles idle", what, rate_idle, rate_cycles));
    $display("queue_rate: %s, %0d segments accepted in %0d cycles (%0.1f Gb/s), seg_in_ready low in %0d%s",
             what, rate_accepted, rate_cycles, real'(rate_accepted) * SEG_BITS * 0.9375 / real'(rate_cycles), rate_refused,
             rate_refused < 2 ? "" : $sformatf(", %0d of them within %0d cycles of the one before, nearest %0d apart",
                                               rate_close, RATE_SPACING, rate_nearest));
  endtask

  // One queue at full rate on the on-chip path, two queues in turn, then one
  // queue spilling, with segment out and AXI always ready.
  //
  // On the on-chip path the interface lets seg_in_ready fall only while the
  // departure FIFO is full, and for one cycle after 128 cycles in which
  // arrivals kept the sweep out of its bank. Departures need delivered DRAM
  // blocks, and none are written in the first two phases. With every arrival
  // in bank 0, refusals must therefore be at least 128 cycles apart. With
  // queues 6 and 7 in turn each bank is free every other cycle, so there must
  // be none. Spilled segments pass staging at one per two cycles, and the
  // third phase is held to the spill_pct limit of 49.5 per 100 cycles.
  task automatic test_queue_rate();
    int unsigned writes;
    int unsigned spilled;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_LOW;
    wait_cycles(20);
    writes = writes_seen;
    spilled = spilled_out_count;

    // one queue on chip
    measure_rate("queue 6 on chip", 6, 6);
    if (rate_close > 0)
      fail($sformatf("queue_rate: queue 6 on chip, %0d of %0d cycles accepted, seg_in_ready low in %0d cycles, %0d of them within %0d cycles of the one before",
                     rate_accepted, rate_cycles, rate_refused, rate_close, RATE_SPACING));
    wait_drained(2000, "queue_rate one queue on chip");

    // two queues in turn, one in each bank
    measure_rate("queues 6 and 7 in turn on chip", 6, 7);
    if (rate_refused > 0)
      fail($sformatf("queue_rate: queues 6 and 7 in turn on chip, %0d of %0d cycles accepted, seg_in_ready low in %0d cycles",
                     rate_accepted, rate_cycles, rate_refused));
    wait_drained(2000, "queue_rate two queues on chip");
    if (writes_seen != writes || spilled_out_count != spilled)
      fail($sformatf("queue_rate: %0d DRAM writes and %0d spilled segments out with pressure low and no queue spilling",
                     writes_seen - writes, spilled_out_count - spilled));

    // one queue spilling
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    measure_rate("queue 6 spilling", 6, 6);
    if (rate_accepted * 1000 < 495 * rate_cycles)
      fail($sformatf("queue_rate: queue 6 spilling, %0d segments accepted in %0d cycles, below 49.5 per 100",
                     rate_accepted, rate_cycles));

    drain(20000);
    check_counters(0, 0, 0);
  endtask

  // Every DRAM slot in use. With segment out stopped, 17 full blocks take the
  // landing slots and the pick register first, so the merge pipeline frees
  // none of them. One-segment blocks, closed by the sweep, take the other 495
  // slots, and a segment that needs another block must then wait. Once
  // segment out runs, the freed slots are used again, so more than 512 blocks
  // pass through the free map. The DRAM round trip is shortened here to keep
  // the run short.
  task automatic check_every_slot();
    logic [31:0] status;
    int unsigned accepted;
    int unsigned writes;
    int unsigned round_trip;

    round_trip = u_dram.round_trip;
    u_dram.round_trip = 120;
    sink_stop = 1;
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    send_rounds(0, LAND_SLOTS + 1, 1, 30000, BLOCK_SEGS);
    wait_sent(3000);
    wait_cycles(1500);
    send_rounds(0, QUEUES, 1, 200, 1);
    wait_sent(3000);
    wait_cycles(1500);
    send_rounds(LAND_SLOTS + 1, QUEUES - LAND_SLOTS - 1, 1, 200, 1);
    wait_sent(3000);
    wait_cycles(1500);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[25:16] != SLOTS)
      fail($sformatf("commits: STATUS %h with every slot in use", status));

    // The port stages may take a few of these, but none may reach DRAM and
    // seg_in_ready must fall.
    accepted = accepted_count;
    writes = u_dram.writes_done;
    send_rounds(0, 8, 1, 200, 1);
    wait_cycles(1000);
    if (u_dram.writes_done != writes)
      fail($sformatf("commits: %0d segments written to DRAM with every slot in use", u_dram.writes_done - writes));
    if (accepted_count - accepted >= 8)
      fail("commits: seg_in_ready stayed high with every slot in use");
    sink_stop = 0;
    wait_sent(10000);
    wait_drained(10000, "every slot in use");
    u_dram.round_trip = round_trip;
  endtask

  // commit_marker_meets_b. Queue 0 writes one segment and the sweep closes its
  // block while AW or W is held, so the marker-only entry waits between that
  // write and the write of queue 1. Once the channel opens, every B returns in
  // the cycle after its write. Queue 0 has the earlier deadline, so its block
  // is read first unless the commits came out of order. In odd rounds the
  // sweep closes queue 1's block only after the channel opens.
  task automatic check_marker_meets_b();
    int unsigned rounds = 4;
    int unsigned first_read;
    int unsigned read_order [$];
    logic [31:0] stray;

    pressure_mode = PRESSURE_HIGH;
    u_dram.b_delay_min = 0;
    u_dram.b_delay_max = 0;
    wait_cycles(20);
    for (int round = 0; round < rounds; round++) begin
      first_read = u_dram.read_queues.size();
      u_dram.w_stop = round < 2;
      u_dram.aw_stop = round >= 2;
      send(0, 1, 100);
      wait_sent(200);
      wait_cycles(600);
      send(1, 1, 300);
      wait_sent(200);
      wait_cycles(round % 2 == 0 ? 600 : 4);
      u_dram.w_stop = 0;
      u_dram.aw_stop = 0;
      wait_drained(4000, "commit_marker_meets_b");

      read_order.delete();
      for (int i = first_read; i < u_dram.read_queues.size(); i++)
        if (u_dram.read_queues[i] <= 1) read_order.push_back(u_dram.read_queues[i]);
      if (read_order.size() != 2)
        fail($sformatf("commit_marker_meets_b round %0d: %0d blocks of queues 0 and 1 read, expected 2", round, read_order.size()));
      else if (read_order[0] != 0)
        fail($sformatf("commit_marker_meets_b round %0d: block of queue 1 read before the block of queue 0, commits out of order", round));
    end
    u_dram.b_delay_min = 4;
    u_dram.b_delay_max = 16;

    reg_read(REG_STRAY_B, stray);
    if (stray[15:0] !== 0) fail($sformatf("commit_marker_meets_b: STRAY_B reads %0d", stray[15:0]));
    $display("commits: commit_marker_meets_b, %0d rounds with B in the cycle after W, STRAY_B %0d", rounds, stray[15:0]);
  endtask

  // Commits close together: many queues filling blocks in the same cycles,
  // many sweep closes in a row, and a close behind writes that AXI holds up.
  task automatic test_commits();
    longint start;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    sink_ready_pct = 100;

    // 64 queues fill their blocks within 64 segments of each other
    send_rounds(0, 64, 1, 6000, 2 * BLOCK_SEGS);
    wait_sent(20000);
    wait_drained(10000, "commits of full blocks");

    // 64 partial blocks closed by the sweep one after another
    send_rounds(0, 64, 1, 6000, 5);
    wait_sent(2000);
    wait_cycles(200);
    pressure_mode = PRESSURE_LOW;
    wait_drained(10000, "commits of sweep closes");

    // a close on fill and a sweep close while AW is held off for 100 cycles
    pressure_mode = PRESSURE_HIGH;
    send(70, 1, 6000, BLOCK_SEGS - 1);
    send(71, 1, 6000, 3);
    wait_sent(2000);
    wait_cycles(100);
    u_dram.aw_stop = 1;
    send(70, 1, 6000);
    send(72, 1, 6000);
    send(72, 1, 6000);
    wait_sent(200);
    pressure_mode = PRESSURE_LOW;
    wait_cycles(100);
    u_dram.aw_stop = 0;
    wait_drained(6000, "commits behind held writes");

    check_marker_meets_b();

    // slow B responses under round-robin traffic
    u_dram.b_delay_min = 150;
    u_dram.b_delay_max = 300;
    pressure_mode = PRESSURE_HIGH;
    source_on = 1;
    source_rate = 100;
    queue_low = 0;
    queue_high = 95;
    queue_random = 0;
    lossless_pct = 100;
    deadline_low = 200;
    deadline_high = 3000;
    start = cycle;
    wait_cycles(3000);
    drain(20000);

    u_dram.b_delay_min = 4;
    u_dram.b_delay_max = 16;
    check_every_slot();
    drain(20000);
    check_counters(0, 0, 0);
  endtask

  // Every queue held at once. AR is held off, so each queue keeps its spilled
  // segment in DRAM after pressure falls, and every bit of seg_in_hold must
  // follow the scoreboard's count of unread writes. Then one segment of each
  // held queue is offered anyway, without the lossless flag, and must spill.
  task automatic check_hold_every_queue();
    logic [QUEUES-1:0] expected;
    int unsigned round_trip;
    int unsigned writes;
    int unsigned wrong_cycles;
    int first_wrong;
    longint start;

    round_trip = u_dram.round_trip;
    u_dram.round_trip = 120;
    u_dram.ar_stop = 1;
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    writes = writes_seen;
    send_rounds(0, QUEUES, 1, 4000, 1);
    wait_sent(2000);
    start = cycle;
    while (writes_seen < writes + QUEUES && cycle < start + 1000) @(posedge clk_core);
    if (writes_seen != writes + QUEUES)
      fail($sformatf("hold_every_queue: %0d of %0d segments written to DRAM under pressure", writes_seen - writes, QUEUES));

    // the hold register lags pressure by up to three cycles
    pressure_mode = PRESSURE_LOW;
    wait_cycles(8);
    wrong_cycles = 0;
    first_wrong = -1;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_core);
      for (int q = 0; q < QUEUES; q++) expected[q] = unread_writes[q].size() > 0;
      if (seg_in_hold !== expected) begin
        wrong_cycles++;
        if (first_wrong < 0)
          for (int q = QUEUES - 1; q >= 0; q--)
            if (seg_in_hold[q] !== expected[q]) first_wrong = q;
      end
    end
    if (expected !== '1)
      fail($sformatf("bench: hold_every_queue with %0d queues holding spilled data, expected all", $countones(expected)));
    if (wrong_cycles != 0)
      fail($sformatf("hold_every_queue: seg_in_hold differs from the queues with spilled data in %0d of 64 cycles, first at queue %0d",
                     wrong_cycles, first_wrong));

    writes = writes_seen;
    send_rounds(0, QUEUES, 0, 4000, 1);
    wait_sent(3000);
    start = cycle;
    while (writes_seen < writes + QUEUES && cycle < start + 1000) @(posedge clk_core);
    if (writes_seen != writes + QUEUES)
      fail($sformatf("hold_every_queue: %0d of %0d segments of held queues spilled", writes_seen - writes, QUEUES));
    else if (wrong_cycles == 0)
      $display("flags: hold_every_queue, seg_in_hold showed all %0d queues for 64 cycles, and a segment of each spilled", QUEUES);

    u_dram.ar_stop = 0;
    wait_drained(10000, "hold_every_queue");
    wait_cycles(100);
    if (seg_in_hold !== '0)
      fail($sformatf("hold_every_queue: %0d bits of seg_in_hold still set after every queue drained", $countones(seg_in_hold)));
    u_dram.round_trip = round_trip;
  endtask

  // seg_in_hold, the lossless flag on a queue that already spills, and spill
  // enable and base changes while slots are allocated.
  task automatic test_flags();
    logic [31:0] status;
    int unsigned rounds = 10;

    start_up();
    enable_spill(REGION_A);

    // lossless flag mixing
    pressure_mode = PRESSURE_HIGH;
    for (int q = 30; q < 33; q++) send(q, 1, 4000, 3);
    wait_sent(200);
    sink_stop = 1;
    wait_cycles(50);
    pressure_mode = PRESSURE_LOW;
    wait_cycles(20);
    send_rounds(30, 3, 0, 4000, 10);
    send(33, 0, 4000);
    send(34, 1, 4000);
    wait_sent(1000);
    wait_cycles(20);
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    send(35, 0, 4000);
    send(36, 1, 4000);
    wait_sent(1000);
    wait_cycles(2000);
    sink_stop = 0;
    wait_drained(6000, "lossless mixing");

    // a far deadline keeps a block open only while pressure is high
    reg_write(REG_HORIZON, 0);
    send(80, 1, 30000, 3);
    wait_sent(200);
    wait_cycles(1500);
    if (u_dram.queue_reads[80] != 0) fail("flags: block of queue 80 closed with pressure high and no horizon");
    pressure_mode = PRESSURE_LOW;
    wait_drained(3000, "pressure-low close");
    reg_write(REG_HORIZON, HORIZON_RESET);

    // the source honours seg_in_hold while pressure moves
    source_on = 1;
    source_rate = 90;
    queue_low = 40;
    queue_high = 71;
    queue_random = 1;
    lossless_pct = 50;
    deadline_low = 100;
    deadline_high = 4000;
    honour_hold = 1;
    pressure_mode = PRESSURE_TOGGLE;
    pressure_period_low = 100;
    pressure_period_high = 800;
    sink_ready_pct = 70;
    wait_cycles(6000);
    source_on = 0;
    wait_sent(1000);
    pressure_mode = PRESSURE_LOW;
    sink_ready_pct = 100;
    wait_drained(10000, "hold traffic");
    check_hold_every_queue();

    // spill enable cleared and base written while slots are allocated
    pressure_mode = PRESSURE_HIGH;
    sink_stop = 1;
    for (int i = 0; i < rounds; i++) begin
      send(50, 1, 4000);
      send(52, 1, 4000);
    end
    wait_sent(500);
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[25:16] == 0) fail($sformatf("flags: STATUS %h with blocks allocated", status));
    reg_write(REG_CONTROL, 0);
    for (int i = 0; i < rounds / 2; i++) begin
      send(50, 1, 4000);
      send(51, 1, 4000);
      send(52, 0, 4000);
    end
    wait_sent(500);
    reg_write(REG_BASE_HIGH, {24'h0, REGION_B[19:12]});
    reg_write(REG_BASE_LOW, {REGION_B[11:0], 20'h0});
    reg_expect(REG_BASE_HIGH, {24'h0, REGION_A[19:12]}, '1);
    reg_expect(REG_BASE_LOW, {REGION_A[11:0], 20'h0}, '1);
    send(50, 0, 4000, 40);
    wait_sent(500);
    wait_cycles(500);
    sink_stop = 0;
    pressure_mode = PRESSURE_LOW;
    wait_drained(8000, "enable cleared");
    wait_cycles(500);
    reg_expect(REG_STATUS, 32'h3, 32'h03FF_0003);
    enable_spill(REGION_B);
    pressure_mode = PRESSURE_HIGH;
    send(53, 1, 4000, 40);
    wait_sent(500);
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // sweep_bank_starvation. Queue 0 streams on chip and queue 2 spills full
  // blocks, both in bank 0 and alternating, so arrivals take every bank 0
  // cycle but those that the departures of queue 2 take. A one-segment block
  // of queue 4 waits in bank 0, and from the fall of pressure the sweep must
  // close it. The specification allows one sweep period of 256 x 129 cycles
  // for the close and another for the refetch and delivery.
  localparam int SWEEP_PERIOD = QUEUES * 129;

  task automatic check_bank_starvation();
    longint start;
    int unsigned departures;
    int unsigned accepted;

    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    send(4, 1, 20000);
    send(2, 1, 30000);
    wait_sent(200);
    source_on = 1;
    source_rate = 100;
    queue_low = 0;
    queue_high = 2;
    queue_step = 2;
    queue_random = 0;
    lossless_pct = 0;
    deadline_low = 30000;
    deadline_high = 30000;
    honour_hold = 0;
    sink_ready_pct = 100;

    // Refetched blocks of queue 2 reach segment out before the pattern starts.
    start = cycle;
    while (u_dram.queue_reads[2] < 2 * TRACKERS && cycle < start + 5000) @(posedge clk_core);
    if (u_dram.queue_reads[2] < 2 * TRACKERS)
      fail($sformatf("sweep_bank_starvation: only %0d blocks of queue 2 refetched before the pattern", u_dram.queue_reads[2]));

    departures = u_dram.queue_reads[2];
    accepted = accepted_count;
    pressure_mode = PRESSURE_LOW;
    start = cycle;
    while (pending[4].size() > 0 && cycle < start + 2 * SWEEP_PERIOD) @(posedge clk_core);
    departures = u_dram.queue_reads[2] - departures;
    if (pending[4].size() > 0)
      fail($sformatf("sweep_bank_starvation: block of queue 4 not delivered %0d cycles after pressure fell, %0d blocks of queue 2 refetched meanwhile",
                     cycle - start, departures));
    else if (u_dram.queue_reads[4] != 1)
      fail($sformatf("sweep_bank_starvation: block of queue 4 read %0d times", u_dram.queue_reads[4]));
    else
      $display("sweep_starve: sweep_bank_starvation block of queue 4 delivered %0d cycles after pressure fell, %0d segments in and %0d blocks of queue 2 refetched meanwhile",
               cycle - start, accepted_count - accepted, departures);

    source_on = 0;
    queue_step = 1;
    honour_hold = 1;
    drain(20000);
  endtask

  // Arrivals every cycle in bank 0 while a partial block of bank 0 waits for
  // the sweep.
  task automatic test_sweep_starve();
    longint start;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    send(2, 1, 30000, 5);
    wait_sent(200);
    wait_cycles(100);
    pressure_mode = PRESSURE_LOW;
    source_on = 1;
    source_rate = 100;
    queue_low = 100;
    queue_high = 254;
    queue_step = 2;
    queue_random = 0;
    lossless_pct = 0;
    sink_ready_pct = 100;
    start = cycle;
    while (pending[2].size() > 0 && cycle < start + 2 * 128 * 129 + 3000) @(posedge clk_core);
    if (pending[2].size() > 0)
      fail($sformatf("sweep_starve: block of queue 2 still not delivered after %0d cycles of bank 0 arrivals", cycle - start));
    else
      $display("sweep_starve: block delivered %0d cycles into bank 0 arrivals, %0d segments accepted", cycle - start, accepted_count);
    queue_step = 1;
    drain(20000);
    check_bank_starvation();
    check_counters(0, 0, 0);
  endtask

  // Everything random for a while.
  task automatic test_random();
    int unsigned phases = 4;

    start_up();
    enable_spill(REGION_B);
    reg_write(REG_HORIZON, 500);
    for (int phase = 0; phase < phases; phase++) begin
      dram_rough();
      traffic_mixed();
      u_dram.r_order = pick(0, 2);
      u_dram.beat_spacing = pick(1, 2);
      u_dram.aw_ready_pct = pick(30, 100);
      u_dram.w_ready_pct = pick(30, 100);
      source_rate = pick(30, 100);
      sink_ready_pct = pick(40, 100);
      honour_hold = phase != 2;
      queue_high = phase == 3 ? 3 : 47;
      wait_cycles(3500);
    end
    drain(30000);
    check_counters(0, 0, 0);
  endtask

  // outputs of the block, for the scan windows
  typedef struct packed {
    logic                    seg_in_ready;
    logic [QUEUES-1:0]       seg_in_hold;
    logic                    seg_out_valid;
    logic [SEG_BITS-1:0]     seg_out_data;
    logic [QUEUE_BITS-1:0]   seg_out_queue;
    logic                    seg_out_spilled;
    logic                    axi_awvalid;
    logic [ADDR_BITS-1:0]    axi_awaddr;
    logic                    axi_wvalid;
    logic [SEG_BITS-1:0]     axi_wdata;
    logic                    axi_wlast;
    logic                    axi_bready;
    logic                    axi_arvalid;
    logic [ADDR_BITS-1:0]    axi_araddr;
    logic [TRACKER_BITS-1:0] axi_arid;
    logic [7:0]              axi_arlen;
    logic                    axi_rready;
    logic                    cfg_ack;
    logic [31:0]             cfg_rdata;
    logic [SCAN_CHAINS-1:0]  scan_out;
  } port_outputs_t;

  function automatic port_outputs_t port_outputs();
    return '{seg_in_ready, seg_in_hold, seg_out_valid, seg_out_data, seg_out_queue, seg_out_spilled,
             axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wlast, axi_bready,
             axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_rready, cfg_ack, cfg_rdata, scan_out};
  endfunction

  function automatic string moved_ports(port_outputs_t entry, port_outputs_t seen);
    string moved;
    moved = "";
    if (entry.seg_in_ready !== seen.seg_in_ready || entry.seg_in_hold !== seen.seg_in_hold) moved = {moved, " segment in"};
    if (entry.seg_out_valid !== seen.seg_out_valid || entry.seg_out_data !== seen.seg_out_data ||
        entry.seg_out_queue !== seen.seg_out_queue || entry.seg_out_spilled !== seen.seg_out_spilled)
      moved = {moved, " segment out"};
    if (entry.axi_awvalid !== seen.axi_awvalid || entry.axi_awaddr !== seen.axi_awaddr ||
        entry.axi_wvalid !== seen.axi_wvalid || entry.axi_wdata !== seen.axi_wdata ||
        entry.axi_wlast !== seen.axi_wlast || entry.axi_bready !== seen.axi_bready)
      moved = {moved, " AXI write"};
    if (entry.axi_arvalid !== seen.axi_arvalid || entry.axi_araddr !== seen.axi_araddr ||
        entry.axi_arid !== seen.axi_arid || entry.axi_arlen !== seen.axi_arlen || entry.axi_rready !== seen.axi_rready)
      moved = {moved, " AXI read"};
    if (entry.cfg_ack !== seen.cfg_ack || entry.cfg_rdata !== seen.cfg_rdata) moved = {moved, " register port"};
    if (entry.scan_out !== seen.scan_out) moved = {moved, " scan_out"};
    return moved;
  endfunction

  // Shift mode with scan_clk held low, so no clock edge reaches either root,
  // while clk_core and clk_cfg keep running. Both modes change while both
  // functional clocks are low, scan_mode ahead of scan_en on the way in and
  // behind it on the way out, so that a gate with its test enable high never
  // sees a functional edge. The fabric and the DRAM model hold their side of
  // every port meanwhile. Returns the clk_core cycles spent in scan mode.
  task automatic scan_window(input int unsigned cycles, input string what, output int unsigned held);
    port_outputs_t entry;
    port_outputs_t seen;
    string moved;
    longint entered;
    int unsigned moved_cycles;

    @(negedge clk_cfg);
    @(negedge clk_core);
    #0.1;
    scan_mode = 1;
    u_dram.pause = 1;
    entered = cycle;
    #(period_ns / 4.0);
    scan_en = 1;
    entry = port_outputs();

    moved_cycles = 0;
    for (int unsigned n = 1; n <= cycles; n++) begin
      @(negedge clk_core);
      seen = port_outputs();
      if (seen !== entry) begin
        if (moved_cycles == 0) begin
          moved = moved_ports(entry, seen);
          fail($sformatf("%s: outputs moved in scan mode with scan_clk held, in cycle %0d of the window:%s", what, n, moved));
        end
        moved_cycles++;
      end
    end
    if (moved_cycles > 0) $display("%s: outputs differed from scan entry in %0d of %0d cycles", what, moved_cycles, cycles);

    scan_en = 0;
    @(negedge clk_cfg);
    @(negedge clk_core);
    #0.1;
    scan_mode = 0;
    u_dram.pause = 0;
    held = cycle - entered;
    scan_exit_cycle = cycle;
  endtask

  // Scan mode entered in mid-traffic, as when the fabric's clock is not
  // stopped for a scan test. No output may move while scan_mode is high, TIME
  // must not count the cycles spent there, and the traffic must complete as
  // usual once the block is back in functional mode. Segment out is stopped
  // through the second window, so its valid is held high there.
  task automatic test_scan_hold();
    int unsigned windows = 6;
    int unsigned held;
    int unsigned elapsed;
    int unsigned expected;
    int unsigned round_trip;
    logic [31:0] first;
    logic [31:0] second;
    longint start;

    start_up();
    enable_spill(REGION_A);
    dram_rough();
    traffic_mixed();
    round_trip = u_dram.round_trip;
    u_dram.round_trip = 120;
    for (int window = 0; window < windows; window++) begin
      wait_cycles(pick(300, 600));
      sink_stop = window == 1;
      reg_read(REG_TIME, first);
      start = cycle;
      scan_window(pick(200, 400), $sformatf("scan_hold %0d", window), held);
      sink_stop = 0;
      reg_read(REG_TIME, second);
      elapsed = (second[15:0] - first[15:0]) & 16'hFFFF;
      expected = (cycle - start - held) / 16;
      if (elapsed + 3 < expected || elapsed > expected + 3)
        fail($sformatf("scan_hold %0d: TIME advanced %0d units over %0d cycles, %0d of them in scan mode, expected about %0d",
                       window, elapsed, cycle - start, held, expected));
      $display("scan_hold %0d: %0d cycles in scan mode, TIME advanced %0d units over %0d cycles",
               window, held, elapsed, cycle - start);
    end
    drain(20000);
    u_dram.round_trip = round_trip;
    check_counters(0, 0, 0);
  endtask

  // Merge order rule: overdue blocks first, the oldest first, then the
  // earliest deadline, the older block first on equal deadlines.
  function automatic bit deadline_overdue(int unsigned deadline, int unsigned now);
    int unsigned late;
    late = (now - deadline) % (1 << DEADLINE_BITS);
    return late >= 1 && late <= 32767;
  endfunction

  function automatic bit merge_first(int unsigned deadline_a, int unsigned age_a, int unsigned deadline_b,
                                     int unsigned age_b, int unsigned now);
    bit overdue_a;
    bit overdue_b;
    int unsigned gap;
    overdue_a = deadline_overdue(deadline_a, now);
    overdue_b = deadline_overdue(deadline_b, now);
    if (overdue_a != overdue_b) return overdue_a;
    if (overdue_a || deadline_a == deadline_b) return age_a < age_b;
    gap = (deadline_b - deadline_a) % (1 << DEADLINE_BITS);
    return gap < 32768;
  endfunction

  // Fills every landing slot with overdue one-segment blocks, then delivers
  // them, so that every free slot keeps a deadline that has passed. More blocks
  // are sent than the slots and the merge pipeline hold, and the slots are
  // known to be full once reads stop while blocks still wait in DRAM.
  localparam int PRIME_BLOCKS = 28;

  task automatic fill_landing_overdue(input int unsigned first_queue, input string what);
    longint start;
    longint last_read;
    int unsigned reads;

    sink_stop = 1;
    send_rounds(first_queue, PRIME_BLOCKS, 1, 0, 1);
    wait_sent(2000);
    start = cycle;
    last_read = cycle;
    reads = u_dram.reads_done;
    while (cycle < start + 6000 && !(cycle > last_read + 400 && u_dram.reads_active == 0 && u_dram.blocks_waiting > 0)) begin
      @(posedge clk_core);
      if (u_dram.reads_done != reads) begin
        reads = u_dram.reads_done;
        last_read = cycle;
      end
    end
    if (u_dram.blocks_waiting == 0 || u_dram.reads_active != 0)
      fail($sformatf("bench: %s, landing buffer not seen full of overdue blocks (%0d blocks wait in DRAM)", what, u_dram.blocks_waiting));
    sink_stop = 0;
    wait_drained(4000, what);
  endtask

  // landing_overdue. Every landing slot is first left holding a deadline that
  // has passed. Then, with segment out stopped, 16 full blocks with far
  // deadlines commit 64 cycles apart (32 segments at the spill rate each) and
  // take the empty slots. The landing buffer's overdue scan visits one slot
  // per cycle, so picks 64 cycles apart meet it at every phase against the
  // slot they take. None of the 16 is overdue, and the later a block commits,
  // the earlier its deadline. Once segment out runs, the first block (at the
  // head since it was the only one landed) leaves first and the other 15
  // must follow the merge order rule. The two rounds start 8 cycles apart
  // against the time counter.
  localparam int RANKED_BLOCKS = LAND_SLOTS;

  task automatic test_landing_overdue();
    int unsigned rounds = 2;
    int unsigned prime_queue = 100;
    int unsigned ranked_queue = 140;
    int unsigned round_trip;
    int unsigned queue_of [RANKED_BLOCKS];
    int unsigned deadline_of [RANKED_BLOCKS];
    int unsigned age_of [RANKED_BLOCKS];
    int unsigned expected [$];
    int unsigned got [$];
    int unsigned phases;
    int unsigned now;
    int unsigned best;
    bit          taken [RANKED_BLOCKS];
    bit          phase_seen [16];
    bit          same;
    string       order;
    longint      start;

    start_up();
    enable_spill(REGION_A);
    round_trip = u_dram.round_trip;
    u_dram.round_trip = 120;
    u_dram.b_delay_min = 8;
    u_dram.b_delay_max = 8;
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);

    for (int round = 0; round < rounds; round++) begin
      fill_landing_overdue(prime_queue, $sformatf("landing_overdue %0d fill", round));

      sink_stop = 1;
      wait_cycles(50);
      while ((cycle - core_release_cycle) % 16 != 8 * round) @(posedge clk_core);
      u_dram.read_queues.delete();
      u_dram.read_cycles.delete();
      for (int k = 0; k < RANKED_BLOCKS; k++) send(ranked_queue + k, 1, 20000 + 100 * (RANKED_BLOCKS - 1 - k), BLOCK_SEGS);
      wait_sent(4000);
      start = cycle;
      while (u_dram.read_queues.size() < RANKED_BLOCKS && cycle < start + 3000) @(posedge clk_core);
      wait_cycles(400);
      if (u_dram.read_queues.size() != RANKED_BLOCKS || u_dram.reads_active != 0) begin
        fail($sformatf("landing_overdue %0d: %0d of %0d blocks read with segment out stopped", round, u_dram.read_queues.size(), RANKED_BLOCKS));
        break;
      end

      // pick phases against the order of the picks, from the AR handshakes
      for (int p = 0; p < 16; p++) phase_seen[p] = 0;
      for (int k = 0; k < RANKED_BLOCKS; k++) phase_seen[(u_dram.read_cycles[k] - core_release_cycle - k) % 16] = 1;
      phases = 0;
      for (int p = 0; p < 16; p++) phases += phase_seen[p];

      // the reference order, from the deadlines stored at arrival
      now = time_now();
      for (int k = 0; k < RANKED_BLOCKS; k++) begin
        queue_of[k] = u_dram.read_queues[k];
        age_of[k] = k;
        deadline_of[k] = (seg_time[pending[queue_of[k]][0]] + 20000 + 100 * (ranked_queue + RANKED_BLOCKS - 1 - queue_of[k])) % (1 << DEADLINE_BITS);
        taken[k] = k < 1;
      end
      expected.delete();
      expected.push_back(queue_of[0]);
      for (int n = 1; n < RANKED_BLOCKS; n++) begin
        best = RANKED_BLOCKS;
        for (int k = 0; k < RANKED_BLOCKS; k++)
          if (!taken[k] && (best == RANKED_BLOCKS || merge_first(deadline_of[k], age_of[k], deadline_of[best], age_of[best], now)))
            best = k;
        taken[best] = 1;
        expected.push_back(queue_of[best]);
      end

      delivered_queues.delete();
      last_delivered = -1;
      sink_stop = 0;
      wait_drained(4000, $sformatf("landing_overdue %0d", round));
      got.delete();
      for (int i = 0; i < delivered_queues.size(); i++)
        if (delivered_queues[i] >= ranked_queue && delivered_queues[i] < ranked_queue + RANKED_BLOCKS) got.push_back(delivered_queues[i]);
      order = "";
      for (int i = 0; i < got.size(); i++) order = {order, $sformatf(" %0d", got[i])};
      same = got.size() == expected.size();
      for (int i = 0; same && i < got.size(); i++) same = got[i] == expected[i];
      if (!same) begin
        fail($sformatf("landing_overdue %0d: blocks left segment out in the order%s", round, order));
        order = "";
        for (int i = 0; i < expected.size(); i++) order = {order, $sformatf(" %0d", expected[i])};
        $display("  the merge order rule gives%s", order);
      end else begin
        $display("landing_overdue %0d: %0d blocks in merge order, picks at %0d of 16 phases:%s", round, got.size(), phases, order);
      end
    end

    u_dram.round_trip = round_trip;
    u_dram.b_delay_min = 4;
    u_dram.b_delay_max = 16;
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // cfg_replay. The core is reset from the clk_cfg edge where the host sees
  // the acknowledge of a write, and its reset ends while the host may still
  // hold the request. The write completed before the reset, so CONTROL and
  // HORIZON must read their reset values once the clear pass is done.
  task automatic check_write_over_reset(input logic [7:0] address, input logic [31:0] data, input int unsigned hold,
                                        input int unsigned reset_cycles, input string what);
    logic [31:0] value;
    bit done;

    host_ack_hold = hold;
    fork
      cfg_access(1, address, data, value, done);
      begin
        @(posedge cfg_ack);
        rst_core_n = 0;
        repeat (reset_cycles) @(posedge clk_core);
        #0.1;
        rst_core_n = 1;
      end
    join
    host_ack_hold = 0;
    if (!done) fail($sformatf("cfg_replay %s: write of %h to %h not acknowledged", what, data, address));

    wait_status_ready(2000);
    reg_read(REG_CONTROL, value);
    if (value !== 0)
      fail($sformatf("cfg_replay %s: CONTROL reads %h after a %0d-cycle core reset from the write's acknowledge, expected the reset value 0",
                     what, value, reset_cycles));
    reg_read(REG_HORIZON, value);
    if (value !== HORIZON_RESET)
      fail($sformatf("cfg_replay %s: HORIZON reads %h after a %0d-cycle core reset from the write's acknowledge, expected the reset value %h",
                     what, value, reset_cycles, HORIZON_RESET));
  endtask

  task automatic test_cfg_replay();
    start_up();
    check_write_over_reset(REG_CONTROL, 32'h1, 0, 7, "CONTROL write");
    check_write_over_reset(REG_HORIZON, 32'h0100, 0, 7, "HORIZON write");
    check_write_over_reset(REG_CONTROL, 32'h1, 3, 30, "CONTROL write held 3 cycles");

    // traffic after the resets
    send_rounds(0, 4, 0, 4000, 2);
    wait_sent(200);
    wait_drained(1000, "cfg_replay");
    check_counters(0, 0, 0);
  endtask

  // stray_error. Stray B responses and stray R beats on IDs that no tracker
  // uses, all SLVERR, with no traffic.
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic test_stray_error();
    int unsigned stray_b = 3;
    int unsigned sent_b;
    int unsigned sent_r;
    logic [31:0] value;
    longint start;

    start_up();
    sent_b = u_dram.stray_b_sent;
    sent_r = u_dram.stray_r_sent;
    u_dram.stray_b_resp = SLVERR;
    u_dram.stray_r_resp = SLVERR;
    u_dram.stray_b_now = stray_b;
    for (int id = TRACKERS + 1; id <= TRACKERS + 4; id++) u_dram.stray_r_now.push_back(id);
    start = cycle;
    while ((u_dram.stray_b_now > 0 || u_dram.stray_r_now.size() > 0) && cycle < start + 200) @(posedge clk_core);
    wait_cycles(20);
    if (u_dram.stray_b_sent - sent_b != stray_b || u_dram.stray_r_sent - sent_r != 4)
      fail($sformatf("bench: stray_error sent %0d stray B and %0d stray R beats", u_dram.stray_b_sent - sent_b, u_dram.stray_r_sent - sent_r));

    reg_read(REG_STRAY_B, value);
    if (value[15:0] !== stray_b) fail($sformatf("stray_error: STRAY_B reads %0d after %0d stray B responses", value[15:0], stray_b));
    reg_read(REG_STRAY_R, value);
    if (value[15:0] !== 4) fail($sformatf("stray_error: STRAY_R reads %0d after 4 stray R beats", value[15:0]));
    reg_read(REG_RESP_ERROR, value);
    if (value[15:0] !== stray_b + 4)
      fail($sformatf("stray_error: RESP_ERROR reads %0d after %0d stray B and 4 stray R responses, all SLVERR, expected %0d",
                     value[15:0], stray_b, stray_b + 4));
    u_dram.stray_b_resp = 2'b00;
    u_dram.stray_r_resp = 2'b00;

    // traffic after the strays
    send_rounds(0, 4, 0, 4000, 2);
    wait_sent(200);
    wait_drained(1000, "stray_error");
  endtask

  // stray_b_early. The one write of queue 29 waits at the pins when a B
  // arrives. That B is stray, and the write's own B comes 3,000 cycles after
  // the write is taken. The block may be read only after that B. In form 0
  // AW and W both wait, and in form 1 W is taken first, AW waits and the real
  // B carries SLVERR.
  task automatic check_early_b(input int unsigned form);
    int unsigned reads;
    int unsigned answered;
    int unsigned found;
    longint read_cycle;
    longint start;
    logic [31:0] value;

    reads = u_dram.read_queues.size();
    answered = u_dram.b_done;
    u_dram.aw_stop = 1;
    u_dram.w_stop = form == 0;
    u_dram.b_error_every = form;
    send(29, 1, 4000);
    wait_sent(200);
    start = cycle;
    while (!(axi_awvalid && (form == 0 ? axi_wvalid : u_dram.w_fifo.size() == 1)) && cycle < start + 200) @(posedge clk_core);
    if (!axi_awvalid) begin
      fail($sformatf("bench: stray_b_early form %0d, the write of queue 29 never reached the pins", form));
      return;
    end

    wait_cycles(3);
    u_dram.stray_b_now = 1;
    start = cycle;
    while ((u_dram.stray_b_now > 0 || axi_bvalid) && cycle < start + 100) @(posedge clk_core);
    if (axi_awvalid !== 1'b1)
      fail($sformatf("bench: stray_b_early form %0d, the write of queue 29 left the pins before the stray B", form));
    wait_cycles(20);
    u_dram.aw_stop = 0;
    u_dram.w_stop = 0;

    start = cycle;
    while (u_dram.b_done == answered && cycle < start + 4000) @(posedge clk_core);
    if (u_dram.b_done == answered) fail($sformatf("bench: stray_b_early form %0d, the B of queue 29's write never came", form));
    while (u_dram.read_queues.size() == reads && cycle < start + 6000) @(posedge clk_core);
    found = 0;
    for (int i = reads; i < u_dram.read_queues.size(); i++)
      if (u_dram.read_queues[i] == 29 && found == 0) begin
        found = 1;
        read_cycle = u_dram.read_cycles[i];
      end
    if (found == 0)
      fail($sformatf("stray_b_early form %0d: block of queue 29 never read", form));
    else if (read_cycle <= u_dram.b_cycle)
      fail($sformatf("stray_b_early form %0d: block of queue 29 read at cycle %0d, %0d cycles before the B of its only write",
                     form, read_cycle, u_dram.b_cycle - read_cycle));
    wait_drained(3000, $sformatf("stray_b_early form %0d", form));

    reg_read(REG_STRAY_B, value);
    if (value[15:0] !== 1)
      fail($sformatf("stray_b_early form %0d: STRAY_B reads %0d after one B that came while the write waited at the pins, expected 1",
                     form, value[15:0]));
    reg_read(REG_RESP_ERROR, value);
    if (value[15:0] !== form)
      fail($sformatf("stray_b_early form %0d: RESP_ERROR reads %0d, expected %0d", form, value[15:0], form));
    reg_write(REG_STRAY_B, 0);
    reg_write(REG_RESP_ERROR, 0);
    u_dram.b_error_every = 0;
  endtask

  task automatic test_stray_b_early();
    start_up();
    enable_spill(REGION_A);
    reg_write(REG_HORIZON, 32'hFFFF);
    pressure_mode = PRESSURE_HIGH;
    u_dram.b_delay_min = 3000;
    u_dram.b_delay_max = 3000;
    wait_cycles(20);
    check_early_b(0);
    check_early_b(1);
    u_dram.b_delay_min = 4;
    u_dram.b_delay_max = 16;
    drain(5000);
    check_counters(0, 0, 0);
  endtask

  // depart_starve. Queue 16 spills five segments and is held once pressure
  // falls. As soon as its block is read, the source offers a segment of
  // another even queue in every cycle, all on chip in bank 0. The hold bit must
  // fall within 48 cycles of the merge moving the queue's last segment into
  // the output registers. That move comes no later than the segment's
  // transfer, so the bench counts from the transfer.
  localparam int HOLD_FALL_LIMIT = 48;

  task automatic test_depart_starve();
    int unsigned accepted;
    longint drained;
    longint start;

    start_up();
    enable_spill(REGION_A);
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    send(16, 1, 4000, 5);
    wait_sent(200);
    wait_cycles(20);
    pressure_mode = PRESSURE_LOW;
    start = cycle;
    while (!seg_in_hold[16] && cycle < start + 100) @(posedge clk_core);
    if (!seg_in_hold[16]) fail("depart_starve: seg_in_hold[16] low after pressure fell with queue 16 spilled");
    while (u_dram.queue_reads[16] == 0 && cycle < start + 2000) @(posedge clk_core);
    if (u_dram.queue_reads[16] == 0) fail("depart_starve: block of queue 16 not read after pressure fell");

    accepted = accepted_count;
    source_on = 1;
    source_rate = 100;
    queue_low = 0;
    queue_high = QUEUES - 2;
    queue_step = 2;
    queue_random = 0;
    queue_next = 0;
    lossless_pct = 0;
    honour_hold = 1;
    sink_ready_pct = 100;
    while (pending[16].size() > 0 && cycle < start + 4000) @(posedge clk_core);
    if (pending[16].size() > 0) begin
      fail($sformatf("depart_starve: %0d segments of queue 16 still inside after %0d cycles", pending[16].size(), cycle - start));
    end else begin
      drained = last_out_cycle[16];
      while (seg_in_hold[16] && cycle < drained + HOLD_FALL_LIMIT) @(posedge clk_core);
      if (seg_in_hold[16])
        fail($sformatf("depart_starve: seg_in_hold[16] still high %0d cycles after the queue's last segment left segment out, %0d segments of bank 0 accepted since the stream began",
                       cycle - drained, accepted_count - accepted));
      else
        $display("depart_starve: seg_in_hold[16] fell %0d cycles after the queue's last segment left segment out, %0d segments of bank 0 accepted since the stream began",
                 cycle - drained, accepted_count - accepted);
    end

    source_on = 0;
    queue_step = 1;
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // window_free. Every tracker waits for beats that the DRAM withholds. A
  // block of queue 10 with a far deadline commits, then one of queue 11 with a
  // near deadline, which turns overdue. When tracker 0 gets its beats, the
  // free tracker must take queue 11.
  task automatic test_window_free();
    int unsigned reads;
    longint start;

    start_up();
    enable_spill(REGION_A);
    reg_write(REG_HORIZON, 0);
    pressure_mode = PRESSURE_HIGH;
    u_dram.r_withhold = '1;
    wait_cycles(20);
    send_rounds(100, TRACKERS, 1, 0, 1);
    wait_sent(500);
    start = cycle;
    while (u_dram.reads_active < TRACKERS && cycle < start + 2000) @(posedge clk_core);
    if (u_dram.reads_active < TRACKERS)
      fail($sformatf("bench: window_free, %0d of %0d trackers busy", u_dram.reads_active, TRACKERS));

    send(10, 1, 30000, BLOCK_SEGS);
    wait_sent(500);
    wait_cycles(300);
    send(11, 1, 60, BLOCK_SEGS);
    wait_sent(500);
    wait_cycles(3000);
    reads = u_dram.read_queues.size();
    if (reads != TRACKERS) fail($sformatf("bench: window_free, %0d blocks read with every tracker busy", reads));

    u_dram.r_withhold[0] = 0;
    start = cycle;
    while (u_dram.read_queues.size() == reads && cycle < start + 2000) @(posedge clk_core);
    if (u_dram.read_queues.size() == reads)
      fail("window_free: no block read after tracker 0 freed");
    else if (u_dram.read_queues[reads] != 11)
      fail($sformatf("window_free: block of queue %0d read first once tracker 0 freed, expected the overdue block of queue 11",
                     u_dram.read_queues[reads]));

    u_dram.r_withhold = '0;
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // deadline_overdue. A one-segment block with a deadline of 4 units turns
  // overdue, and a few cycles later a segment with the farthest deadline joins
  // it. The block keeps its overdue deadline, so the next sweep visit closes
  // it. A try where the sweep closed the block first shows as a second block
  // in DRAM and proves nothing.
  localparam int OVERDUE_TRIES = 4;
  localparam int OVERDUE_CLOSE_LIMIT = 512;

  // The internal reset ends at the ninth edge from the one that first sees
  // rst_core_n high, and the time counter steps 16 edges later. A segment
  // queued for the source at a falling edge is taken at the pins two rising
  // edges on.
  localparam int TIME_EDGE = 8;
  localparam int SEND_LEAD = 2;

  // edge at which the time counter reaches unit
  function automatic longint unit_edge(longint unit);
    return core_release_cycle + TIME_EDGE + 16 * unit;
  endfunction

  task automatic test_deadline_overdue();
    int unsigned queue;
    int unsigned joined;
    int unsigned writes;
    longint unit;
    longint joined_cycle;
    longint start;

    start_up();
    enable_spill(REGION_A);
    reg_write(REG_HORIZON, 0);
    pressure_mode = PRESSURE_HIGH;
    wait_cycles(20);
    joined = 0;
    for (int t = 0; t < OVERDUE_TRIES; t++) begin
      queue = 60 + t;
      unit = (cycle - core_release_cycle - TIME_EDGE) / 16 + 1;
      while (cycle < unit_edge(unit) + 8 - SEND_LEAD) @(negedge clk_core);
      send(queue, 1, 4);
      wait_sent(100);

      // the block's deadline is unit + 4, overdue from unit + 5
      while (cycle < unit_edge(unit + 5) + 1 + 3 * t - SEND_LEAD) @(negedge clk_core);
      writes = u_dram.writes_done;
      send(queue, 1, 32767);
      wait_sent(100);
      start = cycle;
      while (u_dram.writes_done == writes && cycle < start + 100) @(posedge clk_core);
      joined_cycle = cycle;
      if (u_dram.queue_blocks[queue] != 1) begin
        $display("deadline_overdue: try %0d, block of queue %0d closed by the sweep before the second segment", t, queue);
        continue;
      end
      joined++;
      while (u_dram.queue_reads[queue] == 0 && cycle < joined_cycle + OVERDUE_CLOSE_LIMIT) @(posedge clk_core);
      if (u_dram.queue_reads[queue] == 0)
        fail($sformatf("deadline_overdue: overdue block of queue %0d still open %0d cycles after a segment with deadline 32767 joined it %0d cycles late",
                       queue, cycle - joined_cycle, 1 + 3 * t));
      else
        $display("deadline_overdue: try %0d, block of queue %0d read %0d cycles after the second segment", t, queue, cycle - joined_cycle);
    end
    if (joined == 0) fail("bench: deadline_overdue, the sweep closed every block before its second segment");
    drain(10000);
    check_counters(0, 0, 0);
  endtask

  // merge_repick. With segment out stopped, full blocks of queues 1 and 2 with
  // far deadlines land, then one of queue 3 with a near deadline. Once it is
  // overdue, segment out runs. Queue 1 is already at the head, and queue 3
  // must follow it ahead of queue 2.
  task automatic test_merge_repick();
    int unsigned expected [3] = '{1, 3, 2};
    int unsigned landed;
    string order;
    bit same;
    longint start;

    start_up();
    landed = u_dram.reads_done;
    enable_spill(REGION_A);
    reg_write(REG_HORIZON, 0);
    pressure_mode = PRESSURE_HIGH;
    sink_stop = 1;
    wait_cycles(20);
    send(1, 1, 30000, BLOCK_SEGS);
    send(2, 1, 30000, BLOCK_SEGS);
    wait_sent(1000);
    start = cycle;
    while (u_dram.reads_done < landed + 2 && cycle < start + 3000) @(posedge clk_core);
    send(3, 1, 40, BLOCK_SEGS);
    wait_sent(1000);
    while (u_dram.reads_done < landed + 3 && cycle < start + 6000) @(posedge clk_core);
    if (u_dram.reads_done != landed + 3) fail($sformatf("bench: merge_repick, %0d of 3 blocks landed", u_dram.reads_done - landed));
    wait_cycles(1500);

    delivered_queues.delete();
    last_delivered = -1;
    sink_stop = 0;
    wait_drained(3000, "merge_repick");
    order = "";
    for (int i = 0; i < delivered_queues.size(); i++) order = {order, $sformatf(" %0d", delivered_queues[i])};
    same = delivered_queues.size() == 3;
    for (int i = 0; same && i < 3; i++) same = delivered_queues[i] == expected[i];
    if (!same) fail($sformatf("merge_repick: blocks left segment out as queues%s, expected 1 3 2", order));
    drain(5000);
    check_counters(0, 0, 0);
  endtask

  // merge_age. With segment out stopped, full blocks of queues 1, 4 and 5 land
  // in that order, queue 1 with a far deadline so that it takes the head and
  // queue 5 with an earlier deadline than queue 4. Once both are overdue,
  // segment out runs and queue 4, the older, must follow queue 1. The block
  // after the head can be picked again on any edge until the head frees, so
  // each round starts from reset and repeats the same steps on the same edges,
  // and only the restart moves, one edge later in the second round.
  localparam int AGE_ROUNDS = 2;
  localparam int AGE_SEND_EDGE = 1200;
  localparam int AGE_OLD_DEADLINE = 50;
  localparam int AGE_YOUNG_DEADLINE = 25;

  task automatic wait_landed(input int unsigned count, input string what);
    longint start;
    start = cycle;
    while (u_dram.reads_done < count && cycle < start + 2000) @(posedge clk_core);
    if (u_dram.reads_done < count) fail($sformatf("bench: %s, block not read back", what));
  endtask

  task automatic test_merge_age();
    int unsigned expected [3] = '{1, 4, 5};
    int unsigned round_trip;
    int unsigned b_delay_min;
    int unsigned b_delay_max;
    int unsigned landed;
    int unsigned deadline_old;
    int unsigned deadline_young;
    longint restart;
    string order;
    bit same;

    round_trip = u_dram.round_trip;
    b_delay_min = u_dram.b_delay_min;
    b_delay_max = u_dram.b_delay_max;
    for (int round = 0; round < AGE_ROUNDS; round++) begin
      // A fixed B delay keeps the two rounds alike edge for edge.
      pressure_mode = PRESSURE_HIGH;
      sink_ready_pct = 100;
      u_dram.round_trip = 120;
      u_dram.b_delay_min = 8;
      u_dram.b_delay_max = 8;
      start_up();
      sink_stop = 1;
      enable_spill(REGION_A);
      reg_write(REG_HORIZON, 0);
      if (cycle >= core_release_cycle + AGE_SEND_EDGE)
        fail($sformatf("bench: merge_age, start-up ran past edge %0d", AGE_SEND_EDGE));
      while (cycle < core_release_cycle + AGE_SEND_EDGE) @(negedge clk_core);

      // land oldest first
      landed = u_dram.reads_done;
      send(1, 1, 30000, BLOCK_SEGS);
      wait_sent(1000);
      wait_landed(landed + 1, "merge_age queue 1");
      send(4, 1, AGE_OLD_DEADLINE, BLOCK_SEGS);
      wait_sent(1000);
      deadline_old = seg_time[pending[4][0]] + AGE_OLD_DEADLINE;
      wait_landed(landed + 2, "merge_age queue 4");
      send(5, 1, AGE_YOUNG_DEADLINE, BLOCK_SEGS);
      wait_sent(1000);
      deadline_young = seg_time[pending[5][0]] + AGE_YOUNG_DEADLINE;
      wait_landed(landed + 3, "merge_age queue 5");
      if (deadline_young >= deadline_old || time_now() + 2 >= deadline_young)
        fail($sformatf("bench: merge_age, deadlines %0d and %0d at time %0d once all landed", deadline_old, deadline_young, time_now()));

      // The arrival time may read one unit early and the overdue scan takes up
      // to a unit to reach the slot, so restart three units past the deadline.
      restart = unit_edge(deadline_old + 3) + round;
      while (cycle < restart) @(negedge clk_core);
      delivered_queues.delete();
      last_delivered = -1;
      sink_stop = 0;
      wait_drained(2000, "merge_age");

      order = "";
      for (int i = 0; i < delivered_queues.size(); i++) order = {order, $sformatf(" %0d", delivered_queues[i])};
      same = delivered_queues.size() == 3;
      for (int i = 0; same && i < 3; i++) same = delivered_queues[i] == expected[i];
      if (!same)
        fail($sformatf("merge_age %0d: blocks left segment out as queues%s, expected 1 4 5 (restart %0d edges after reset)",
                       round, order, restart - core_release_cycle));
      else
        $display("merge_age %0d: queues%s, restart %0d edges after reset", round, order, restart - core_release_cycle);
    end

    u_dram.round_trip = round_trip;
    u_dram.b_delay_min = b_delay_min;
    u_dram.b_delay_max = b_delay_max;
    drain(5000);
    check_counters(0, 0, 0);
  endtask

  // run selection, watchdog and verdict
  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_cycles = 200000;

  always @(negedge clk_core) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "deadline_wrap": watchdog_cycles = 700000;
      default: watchdog_cycles = 200000;
    endcase
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    u_dram.round_trip = $rtoi(500.0 / period_ns + 0.5);

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_core,scan_hold": begin
        test_reset_core();
        test_scan_hold();
      end
      "scan_hold": test_scan_hold();
      "reset_cfg": test_reset_cfg();
      "registers": test_registers();
      "sweep": test_sweep();
      "order_stall": test_order_stall();
      "order_stall,landing_overdue": begin
        test_order_stall();
        test_landing_overdue();
      end
      "landing_overdue": test_landing_overdue();
      "deadline_wrap": test_deadline_wrap();
      "one_queue": begin
        test_one_queue();
        test_queue_rate();
      end
      "queue_rate": test_queue_rate();
      "commits": test_commits();
      "flags": test_flags();
      "sweep_starve": test_sweep_starve();
      "random": test_random();
      "cfg_replay": test_cfg_replay();
      "stray_error": test_stray_error();
      "registers,cfg_replay,stray_error": begin
        test_registers();
        test_cfg_replay();
        test_stray_error();
      end
      "stray_b_early": test_stray_b_early();
      "commits,stray_b_early": begin
        test_commits();
        test_stray_b_early();
      end
      "depart_starve": test_depart_starve();
      "sweep_starve,depart_starve": begin
        test_sweep_starve();
        test_depart_starve();
      end
      "window_free": test_window_free();
      "one_queue,window_free": begin
        test_one_queue();
        test_queue_rate();
        test_window_free();
      end
      "deadline_overdue": test_deadline_overdue();
      "sweep,deadline_overdue": begin
        test_sweep();
        test_deadline_overdue();
      end
      "merge_repick": test_merge_repick();
      "order_stall,landing_overdue,merge_repick": begin
        test_order_stall();
        test_landing_overdue();
        test_merge_repick();
      end
      "merge_age": test_merge_age();
      "order_stall,landing_overdue,merge_repick,merge_age": begin
        test_order_stall();
        test_landing_overdue();
        test_merge_repick();
        test_merge_age();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d segments in, %0d out, %0d spilled, %0d DRAM writes, %0d cycles",
             test_name, accepted_count, output_count, spilled_out_count, writes_seen, cycle);
    if (u_dram.protocol_errors != 0) fail($sformatf("%0d AXI protocol or layout errors", u_dram.protocol_errors));
    if (accepted_count == 0) fail("no segment was accepted");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
