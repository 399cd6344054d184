module farsund_sbm
  import sbm_pkg::*;
(
  // clocks, resets, test
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      scan_clk,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // segment in
  input  logic                      seg_in_valid,
  output logic                      seg_in_ready,
  input  logic [SEG_BITS-1:0]       seg_in_data,
  input  logic [QUEUE_BITS-1:0]     seg_in_queue,
  input  logic                      seg_in_lossless,
  input  logic [DEADLINE_BITS-1:0]  seg_in_deadline,
  input  logic                      seg_in_pressure,
  output logic [QUEUES-1:0]         seg_in_hold,

  // segment out
  output logic                      seg_out_valid,
  input  logic                      seg_out_ready,
  output logic [SEG_BITS-1:0]       seg_out_data,
  output logic [QUEUE_BITS-1:0]     seg_out_queue,
  output logic                      seg_out_spilled,

  // AXI write
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [ADDR_BITS-1:0]      axi_awaddr,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [SEG_BITS-1:0]       axi_wdata,
  output logic                      axi_wlast,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [1:0]                axi_bresp,

  // AXI read
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [ADDR_BITS-1:0]      axi_araddr,
  output logic [TRACKER_BITS-1:0]   axi_arid,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [SEG_BITS-1:0]       axi_rdata,
  input  logic [TRACKER_BITS-1:0]   axi_rid,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // register port
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata
);

  // clock roots
  logic core_clk;
  logic cfg_clk;

  sbm_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  sbm_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (cfg_clk)
  );

  // resets
  logic core_rst;
  logic cfg_rst;

  sbm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  sbm_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // register port
  logic        arrival_accepting;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sbm_cfg_port u_cfg_port (
    .clk       (cfg_clk),
    .rst       (cfg_rst),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .held_req  (reg_req),
    .held_write(reg_write),
    .held_addr (reg_addr),
    .held_wdata(reg_wdata),
    .core_ack  (reg_ack),
    .core_rdata(reg_rdata)
  );

  logic        spill_enable;
  logic [19:0] spill_base;
  logic [15:0] close_horizon;
  logic [15:0] now;
  logic        spill_idle;
  logic [9:0]  slots_used;
  logic        stray_b;
  logic        bresp_error;
  logic        stray_r;
  logic        rresp_error;
  logic        tag_mismatch;

  sbm_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .req_async    (reg_req),
    .req_write    (reg_write),
    .req_addr     (reg_addr),
    .req_wdata    (reg_wdata),
    .ack          (reg_ack),
    .ack_rdata    (reg_rdata),
    .spill_enable (spill_enable),
    .spill_base   (spill_base),
    .close_horizon(close_horizon),
    .now          (now),
    .spill_idle   (spill_idle),
    .admission_ready(arrival_accepting),
    .slots_used   (slots_used),
    .stray_b      (stray_b),
    .bresp_error  (bresp_error),
    .stray_r      (stray_r),
    .rresp_error  (rresp_error),
    .tag_mismatch (tag_mismatch)
  );

  // segment in stage
  localparam int IN_BITS = SEG_BITS + QUEUE_BITS + 1 + DEADLINE_BITS;

  logic                     arrival_valid;
  logic                     arrival_ready;
  logic [SEG_BITS-1:0]      arrival_data;
  logic [QUEUE_BITS-1:0]    arrival_queue;
  logic                     arrival_lossless;
  logic [DEADLINE_BITS-1:0] arrival_deadline;
  logic                     pressure;
  logic [QUEUES-1:0]        hold;

  sbm_port_stage #(.WIDTH(IN_BITS)) u_seg_in (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (arrival_accepting),
    .in_valid (seg_in_valid),
    .in_ready (seg_in_ready),
    .in_data  ({seg_in_data, seg_in_queue, seg_in_lossless, seg_in_deadline}),
    .out_valid(arrival_valid),
    .out_ready(arrival_ready),
    .out_data ({arrival_data, arrival_queue, arrival_lossless, arrival_deadline})
  );

  sbm_flag_stage #(.WIDTH(1)) u_pressure_stage (
    .clk(core_clk),
    .rst(core_rst),
    .d  (seg_in_pressure),
    .q  (pressure)
  );

  sbm_flag_stage #(.WIDTH(QUEUES)) u_hold_stage (
    .clk(core_clk),
    .rst(core_rst),
    .d  (hold),
    .q  (seg_in_hold)
  );

  // AXI write stages
  logic                 aw_valid;
  logic                 aw_ready;
  logic [ADDR_BITS-1:0] aw_addr;
  logic                 w_valid;
  logic                 w_ready;
  logic [SEG_BITS-1:0]  w_data;
  logic                 b_valid;
  logic                 b_ready;
  logic [1:0]           b_resp;

  sbm_port_stage #(.WIDTH(ADDR_BITS)) u_axi_aw (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (aw_valid),
    .in_ready (aw_ready),
    .in_data  (aw_addr),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data (axi_awaddr)
  );

  sbm_port_stage #(.WIDTH(SEG_BITS)) u_axi_w (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (w_valid),
    .in_ready (w_ready),
    .in_data  (w_data),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data (axi_wdata)
  );

  // every write is a single beat
  assign axi_wlast = axi_wvalid;

  // AW and W handshakes at the pins. A write is outstanding from the later of
  // its two handshakes until its B. The B stage is one flop deep, so a B seen
  // by the write engine was at the pins one cycle after these flops loaded.
  logic aw_taken;
  logic w_taken;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
    end else begin
      aw_taken <= axi_awvalid & axi_awready;
      w_taken <= axi_wvalid & axi_wready;
    end
  end

  sbm_port_stage #(.WIDTH(2)) u_axi_b (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (axi_bvalid),
    .in_ready (axi_bready),
    .in_data  (axi_bresp),
    .out_valid(b_valid),
    .out_ready(b_ready),
    .out_data (b_resp)
  );

  // AXI read stages
  localparam int AR_BITS = ADDR_BITS + TRACKER_BITS + 8;
  localparam int R_BITS = SEG_BITS + TRACKER_BITS + 2 + 1;

  logic                    ar_valid;
  logic                    ar_ready;
  logic [ADDR_BITS-1:0]    ar_addr;
  logic [TRACKER_BITS-1:0] ar_id;
  logic [7:0]              ar_len;
  logic                    r_valid;
  logic                    r_ready;
  logic [SEG_BITS-1:0]     r_data;
  logic [TRACKER_BITS-1:0] r_id;
  logic [1:0]              r_resp;
  logic                    r_last;

  sbm_port_stage #(.WIDTH(AR_BITS)) u_axi_ar (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (ar_valid),
    .in_ready (ar_ready),
    .in_data  ({ar_addr, ar_id, ar_len}),
    .out_valid(axi_arvalid),
    .out_ready(axi_arready),
    .out_data ({axi_araddr, axi_arid, axi_arlen})
  );

  // AR handshake at the pins. The R stage is one flop deep too, so the first
  // beat of a read reaches the trackers after its tracker has seen this.
  logic                    ar_taken;
  logic [TRACKER_BITS-1:0] ar_taken_id;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ar_taken <= 1'b0;
    end else begin
      ar_taken <= axi_arvalid & axi_arready;
    end
  end

  always_ff @(posedge core_clk) begin
    ar_taken_id <= axi_arid;
  end

  sbm_port_stage #(.WIDTH(R_BITS)) u_axi_r (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (axi_rvalid),
    .in_ready (axi_rready),
    .in_data  ({axi_rdata, axi_rid, axi_rresp, axi_rlast}),
    .out_valid(r_valid),
    .out_ready(r_ready),
    .out_data ({r_data, r_id, r_resp, r_last})
  );

  // segment out stage
  localparam int OUT_BITS = SEG_BITS + QUEUE_BITS + 1;

  logic                  out_valid;
  logic                  out_ready;
  logic [SEG_BITS-1:0]   out_data;
  logic [QUEUE_BITS-1:0] out_queue;
  logic                  out_spilled;

  sbm_port_stage #(.WIDTH(OUT_BITS)) u_seg_out (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .accept   (1'b1),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_data  ({out_data, out_queue, out_spilled}),
    .out_valid(seg_out_valid),
    .out_ready(seg_out_ready),
    .out_data ({seg_out_data, seg_out_queue, seg_out_spilled})
  );

  // spill side: admission, staging, AXI write
  logic                     onchip_valid;
  logic                     onchip_ready;
  logic [SEG_BITS-1:0]      onchip_data;
  logic [QUEUE_BITS-1:0]    onchip_queue;
  logic                     depart_valid;
  logic                     depart_ready;
  logic [QUEUE_BITS-1:0]    depart_queue;
  logic [COUNT_BITS-1:0]    depart_count;
  logic                     free_valid;
  logic [SLOT_BITS-1:0]     free_slot;
  logic                     commit_valid;
  logic                     commit_ready;
  logic [SLOT_BITS-1:0]     commit_slot;
  logic [QUEUE_BITS-1:0]    commit_queue;
  logic [SEQ_BITS-1:0]      commit_seq;
  logic [COUNT_BITS-1:0]    commit_count;
  logic [DEADLINE_BITS-1:0] commit_deadline;

  sbm_spill u_spill (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .spill_enable   (spill_enable),
    .spill_base     (spill_base),
    .close_horizon  (close_horizon),
    .now            (now),
    .spill_idle     (spill_idle),
    .slots_used     (slots_used),
    .stray_b        (stray_b),
    .bresp_error    (bresp_error),
    .in_valid       (arrival_valid),
    .in_ready       (arrival_ready),
    .in_data        (arrival_data),
    .in_queue       (arrival_queue),
    .in_lossless    (arrival_lossless),
    .in_deadline    (arrival_deadline),
    .in_pressure    (pressure),
    .accepting      (arrival_accepting),
    .hold           (hold),
    .onchip_valid   (onchip_valid),
    .onchip_ready   (onchip_ready),
    .onchip_data    (onchip_data),
    .onchip_queue   (onchip_queue),
    .depart_valid   (depart_valid),
    .depart_ready   (depart_ready),
    .depart_queue   (depart_queue),
    .depart_count   (depart_count),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_slot    (commit_slot),
    .commit_queue   (commit_queue),
    .commit_seq     (commit_seq),
    .commit_count   (commit_count),
    .commit_deadline(commit_deadline),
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
    .b_resp         (b_resp)
  );

  // tag table and refetch window
  logic                     release_valid;
  logic                     release_ready;
  logic [SLOT_BITS-1:0]     release_slot;
  logic [QUEUE_BITS-1:0]    release_queue;
  logic [SEQ_BITS-1:0]      release_seq;
  logic                     pick_valid;
  logic                     pick_ready;
  logic [SLOT_BITS-1:0]     pick_slot;
  logic [QUEUE_BITS-1:0]    pick_queue;
  logic [SEQ_BITS-1:0]      pick_seq;
  logic [COUNT_BITS-1:0]    pick_count;
  logic [DEADLINE_BITS-1:0] pick_deadline;
  logic                     pick_overdue;

  sbm_schedule u_schedule (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .now            (now),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_slot    (commit_slot),
    .commit_queue   (commit_queue),
    .commit_seq     (commit_seq),
    .commit_count   (commit_count),
    .commit_deadline(commit_deadline),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_slot   (release_slot),
    .release_queue  (release_queue),
    .release_seq    (release_seq),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .tag_mismatch   (tag_mismatch),
    .pick_valid     (pick_valid),
    .pick_ready     (pick_ready),
    .pick_slot      (pick_slot),
    .pick_queue     (pick_queue),
    .pick_seq       (pick_seq),
    .pick_count     (pick_count),
    .pick_deadline  (pick_deadline),
    .pick_overdue   (pick_overdue)
  );

  // refetch side: trackers, landing buffer, merge
  sbm_refetch u_refetch (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .spill_base   (spill_base),
    .now          (now),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_slot    (pick_slot),
    .pick_queue   (pick_queue),
    .pick_seq     (pick_seq),
    .pick_count   (pick_count),
    .pick_deadline(pick_deadline),
    .pick_overdue (pick_overdue),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_addr      (ar_addr),
    .ar_id        (ar_id),
    .ar_len       (ar_len),
    .ar_taken     (ar_taken),
    .ar_taken_id  (ar_taken_id),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_id         (r_id),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .stray_r      (stray_r),
    .rresp_error  (rresp_error),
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
