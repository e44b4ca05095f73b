// Meshlet binning and replay recorder, top level.
module loris_mbr
  import mbr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // MESHLET STREAM
  input  logic         ms_valid,
  output logic         ms_ready,
  input  logic [255:0] ms_data,

  // REPLAY
  input  logic         rp_req_valid,
  output logic         rp_req_ready,
  input  logic [9:0]   rp_req_tile,
  output logic         rp_out_valid,
  input  logic         rp_out_ready,
  output logic [9:0]   rp_out_tile,
  output logic [23:0]  rp_out_meshlet,
  output logic [63:0]  rp_out_mask,
  output logic         rp_out_last,
  output logic         rp_out_empty,

  // AXI4 MASTER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [3:0]   m_axi_awid,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,       // responses are counted, not matched
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4-LITE SLAVE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,         // read by the scan flops of the layout
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANE_W = $clog2(LANES);
  localparam int LOCAL_W = TILE_W - LANE_W;

  // RESETS
  logic core_rst;
  logic drain;
  logic power_on;
  logic wr_outstanding;
  logic rd_outstanding;

  mbr_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .wr_outstanding (wr_outstanding),
    .rd_outstanding (rd_outstanding),
    .power_on       (power_on),
    .drain          (drain),
    .core_rst       (core_rst)
  );

  // REGISTERS
  logic [39:0]    pool_base;
  logic [19:0]    pool_blocks;
  logic           cmd_flush;
  logic           cmd_release;
  logic [7:0]     status;
  logic [20:0]    blocks_used;
  logic           frame_clear;
  logic [LANES-1:0] drop_event;
  logic [LANES-1:0] evict_event;
  logic [LANES-1:0] early_close_event;
  logic           wr_error_event;
  logic           rd_error_event;

  mbr_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .drain             (drain),
    .core_rst          (core_rst),
    .power_on          (power_on),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .pool_base         (pool_base),
    .pool_blocks       (pool_blocks),
    .cmd_flush         (cmd_flush),
    .cmd_release       (cmd_release),
    .status            (status),
    .blocks_used       (blocks_used),
    .frame_clear       (frame_clear),
    .drop_event        (drop_event),
    .evict_event       (evict_event),
    .early_close_event (early_close_event),
    .wr_error_event    (wr_error_event),
    .rd_error_event    (rd_error_event)
  );

  // INGRESS
  meshlet_t meshlet;
  logic     meshlet_valid;
  logic     meshlet_ready;
  logic     ingress_stop;
  logic     ingress_boundary;
  logic     frame_start_open;
  logic     ms_ready_int;

  mbr_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst),
    .ms_valid      (ms_valid),
    .ms_ready      (ms_ready_int),
    .ms_data       (ms_data),
    .stop          (ingress_stop),
    .boundary      (ingress_boundary),
    .frame_start_open (frame_start_open),
    .meshlet_valid (meshlet_valid),
    .meshlet_ready (meshlet_ready),
    .meshlet       (meshlet)
  );

  // The drain and the internal reset close the port, because the ingress
  // reads as ready while it is held in reset.
  assign ms_ready = ms_ready_int & ~drain & ~core_rst;

  // FRAME AND FLUSH CONTROL
  logic             pass_allow;
  logic             expander_empty;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_flush_done;
  logic             lane_flush_start;
  logic             write_idle;
  logic             replay_busy;
  logic             replay_enable;
  logic             replay_clear;
  logic             alloc_exhausted;

  mbr_frame_ctrl #(.LANES(LANES)) u_frame_ctrl (
    .clk                 (clk),
    .rst                 (core_rst),
    .drain               (drain),
    .cmd_flush           (cmd_flush),
    .cmd_release         (cmd_release),
    .meshlet_valid       (meshlet_valid),
    .meshlet_frame_start (meshlet.frame_start),
    .frame_start_open    (frame_start_open),
    .pass_allow          (pass_allow),
    .meshlet_pass        (meshlet_valid & meshlet_ready),
    .ingress_stop        (ingress_stop),
    .ingress_boundary    (ingress_boundary),
    .expander_empty      (expander_empty),
    .lane_idle           (lane_idle),
    .lane_flush_start    (lane_flush_start),
    .lane_flush_done     (lane_flush_done),
    .write_idle          (write_idle),
    .replay_busy         (replay_busy),
    .replay_enable       (replay_enable),
    .replay_clear        (replay_clear),
    .frame_clear         (frame_clear),
    .alloc_exhausted     (alloc_exhausted),
    .wr_error_event      (wr_error_event),
    .rd_error_event      (rd_error_event),
    .status              (status)
  );

  // EXPANDER
  entry_t           lane_entry [LANES][4];
  logic [3:0]       lane_entry_valid [LANES];
  logic             lane_push;
  logic [LANES-1:0] lane_space;
  logic             expander_ready;

  assign meshlet_ready = expander_ready & pass_allow;

  mbr_expander #(.LANES(LANES)) u_expander (
    .clk              (clk),
    .rst              (core_rst),
    .in_valid         (meshlet_valid & pass_allow),
    .in_ready         (expander_ready),
    .in_meshlet       (meshlet),
    .lane_entry       (lane_entry),
    .lane_entry_valid (lane_entry_valid),
    .lane_push        (lane_push),
    .lane_space       (lane_space),
    .empty            (expander_empty)
  );

  // BLOCK ALLOCATOR
  logic [LANES-1:0]       alloc_req;
  logic [LANES-1:0]       alloc_ok;
  logic [BLOCK_W-1:0]     alloc_block [LANES];

  mbr_block_alloc #(.LANES(LANES)) u_alloc (
    .clk         (clk),
    .rst         (core_rst),
    .clear       (frame_clear),
    .pool_blocks (pool_blocks),
    .req         (alloc_req),
    .ok          (alloc_ok),
    .block       (alloc_block),
    .used        (blocks_used),
    .exhausted   (alloc_exhausted)
  );

  // POINTER TABLE
  logic [LANES-1:0]   pt_req;
  logic [LANES-1:0]   pt_we;
  logic [LOCAL_W-1:0] pt_addr [LANES];
  record_t            pt_wdata [LANES];
  logic [LANES-1:0]   pt_gnt;
  record_t            pt_rdata [LANES];
  logic               rp_pt_req;
  logic [TILE_W-1:0]  rp_pt_tile;
  logic               rp_pt_gnt;
  record_t            rp_pt_rdata;

  mbr_pointer_table #(.LANES(LANES)) u_pointer_table (
    .clk         (clk),
    .test_mode   (test_mode),
    .lane_req    (pt_req),
    .lane_we     (pt_we),
    .lane_addr   (pt_addr),
    .lane_wdata  (pt_wdata),
    .lane_gnt    (pt_gnt),
    .lane_rdata  (pt_rdata),
    .replay_req  (rp_pt_req),
    .replay_tile (rp_pt_tile),
    .replay_gnt  (rp_pt_gnt),
    .replay_rdata(rp_pt_rdata)
  );

  // LANES
  logic [LANES-1:0]         wb_valid;
  logic [LANES-1:0]         wb_ready;
  logic [BLOCK_W-1:0]       wb_block [LANES];
  logic [LANES-1:0]         wb_half;
  logic [DATA_W-1:0]        wb_data [LANES];
  logic [(1<<LOCAL_W)-1:0]  started [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mbr_lane #(.LANES(LANES), .LANE(lane)) u_lane (
      .clk               (clk),
      .rst               (core_rst),
      .test_mode         (test_mode),
      .frame_clear       (frame_clear),
      .flush_start       (lane_flush_start),
      .flush_done        (lane_flush_done[lane]),
      .idle              (lane_idle[lane]),
      .push              (lane_push),
      .push_entry        (lane_entry[lane]),
      .push_valid        (lane_entry_valid[lane]),
      .space             (lane_space[lane]),
      .alloc_req         (alloc_req[lane]),
      .alloc_ok          (alloc_ok[lane]),
      .alloc_block       (alloc_block[lane]),
      .pt_req            (pt_req[lane]),
      .pt_we             (pt_we[lane]),
      .pt_addr           (pt_addr[lane]),
      .pt_wdata          (pt_wdata[lane]),
      .pt_gnt            (pt_gnt[lane]),
      .pt_rdata          (pt_rdata[lane]),
      .wb_valid          (wb_valid[lane]),
      .wb_ready          (wb_ready[lane]),
      .wb_block          (wb_block[lane]),
      .wb_half           (wb_half[lane]),
      .wb_data           (wb_data[lane]),
      .started           (started[lane]),
      .drop_event        (drop_event[lane]),
      .evict_event       (evict_event[lane]),
      .early_close_event (early_close_event[lane])
    );
  end

  // FRAME POOL BASE
  // A frame keeps the base that its first block was taken with until it
  // ends, so that a POOL_BASE write after a flush cannot split its lists.
  logic [39:6] frame_base;
  logic        unused_base_bits;

  assign unused_base_bits = ^pool_base[5:0];  // always 0

  always_ff @(posedge clk) begin
    if (blocks_used == '0) begin
      frame_base <= pool_base[39:6];
    end
  end

  // FLUSH WRITES
  mbr_flush #(.LANES(LANES)) u_flush (
    .clk            (clk),
    .rst            (core_rst),
    .drain          (drain),
    .pool_base      ({frame_base, 6'd0}),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_block       (wb_block),
    .wb_half        (wb_half),
    .wb_data        (wb_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awid     (m_axi_awid),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .idle           (write_idle),
    .outstanding    (wr_outstanding),
    .error_event    (wr_error_event)
  );

  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;

  // REPLAY
  logic rp_req_ready_int;

  mbr_replay #(.LANES(LANES)) u_replay (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .drain          (drain),
    .enable         (replay_enable),
    .clear          (replay_clear),
    .pool_base      ({frame_base, 6'd0}),
    .busy           (replay_busy),
    .outstanding    (rd_outstanding),
    .error_event    (rd_error_event),
    .req_valid      (rp_req_valid),
    .req_ready      (rp_req_ready_int),
    .req_tile       (rp_req_tile),
    .out_valid      (rp_out_valid),
    .out_ready      (rp_out_ready),
    .out_tile       (rp_out_tile),
    .out_meshlet    (rp_out_meshlet),
    .out_mask       (rp_out_mask),
    .out_last       (rp_out_last),
    .out_empty      (rp_out_empty),
    .started        (started),
    .pt_req         (rp_pt_req),
    .pt_tile        (rp_pt_tile),
    .pt_gnt         (rp_pt_gnt),
    .pt_rdata       (rp_pt_rdata),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast)
  );

  assign rp_req_ready = rp_req_ready_int & ~drain & ~core_rst;

  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // SCAN
  // The chains are stitched in the layout and replace these ties.
  assign scan_out = '0;

endmodule
