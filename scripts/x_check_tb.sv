// Power-up reset, then idle and light traffic, with every control output checked for X and Z.
`timescale 1ns/1ps
module x_check_tb;

  // The shortest power-on reset of the interface specification: both pins low
  // together for 16 clk cycles. The checks start when the pins rise.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 16;
  localparam int WAIT_LIMIT = 5000;
  localparam int MESHLETS = 8;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         ms_valid = 1'b0;
  logic         ms_ready;
  logic [255:0] ms_data = '0;

  logic         rp_req_valid = 1'b0;
  logic         rp_req_ready;
  logic [9:0]   rp_req_tile = '0;
  logic         rp_out_valid;
  logic         rp_out_ready = 1'b0;
  logic [9:0]   rp_out_tile;
  logic [23:0]  rp_out_meshlet;
  logic [63:0]  rp_out_mask;
  logic         rp_out_last;
  logic         rp_out_empty;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [39:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awid;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [3:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic [15:0]  scan_out;

  // CLOCKS
  // cfg_clk toggles on every rising edge of clk, in the same step, so that
  // its rising edges coincide with those of clk as at the top.
  initial begin
    forever begin
      #1 clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #1 clk = 1'b0;
    end
  end

  loris_mbr dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ms_valid       (ms_valid),
    .ms_ready       (ms_ready),
    .ms_data        (ms_data),
    .rp_req_valid   (rp_req_valid),
    .rp_req_ready   (rp_req_ready),
    .rp_req_tile    (rp_req_tile),
    .rp_out_valid   (rp_out_valid),
    .rp_out_ready   (rp_out_ready),
    .rp_out_tile    (rp_out_tile),
    .rp_out_meshlet (rp_out_meshlet),
    .rp_out_mask    (rp_out_mask),
    .rp_out_last    (rp_out_last),
    .rp_out_empty   (rp_out_empty),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  int cycle = 0;
  int edges = 0;
  int unknowns = 0;
  bit checking = 1'b0;

  task automatic flag(string name);
    if (unknowns < 20) begin
      $display("XCHECK unknown %s at clk edge %0d", name, cycle);
    end
    unknowns++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      edges++;
      if ($isunknown(ms_ready)) flag("ms_ready");
      if ($isunknown(rp_req_ready)) flag("rp_req_ready");
      if ($isunknown(rp_out_valid)) flag("rp_out_valid");
      if ($isunknown(rp_out_last)) flag("rp_out_last");
      if ($isunknown(rp_out_empty)) flag("rp_out_empty");
      if ($isunknown(m_axi_awvalid)) flag("m_axi_awvalid");
      if ($isunknown(m_axi_awlen)) flag("m_axi_awlen");
      if ($isunknown(m_axi_awsize)) flag("m_axi_awsize");
      if ($isunknown(m_axi_awburst)) flag("m_axi_awburst");
      if ($isunknown(m_axi_wvalid)) flag("m_axi_wvalid");
      if (m_axi_wvalid !== 1'b0 && $isunknown(m_axi_wlast)) flag("m_axi_wlast");
      if ($isunknown(m_axi_bready)) flag("m_axi_bready");
      if ($isunknown(m_axi_arvalid)) flag("m_axi_arvalid");
      if ($isunknown(m_axi_arlen)) flag("m_axi_arlen");
      if ($isunknown(m_axi_arsize)) flag("m_axi_arsize");
      if ($isunknown(m_axi_arburst)) flag("m_axi_arburst");
      if ($isunknown(m_axi_rready)) flag("m_axi_rready");
      // scan_out is left out: with test_mode low it shows the last flop of
      // each chain, which may be a data register without a reset.
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(s_axil_awready)) flag("s_axil_awready");
      if ($isunknown(s_axil_wready)) flag("s_axil_wready");
      if ($isunknown(s_axil_bvalid)) flag("s_axil_bvalid");
      if (s_axil_bvalid !== 1'b0 && $isunknown(s_axil_bresp)) flag("s_axil_bresp");
      if ($isunknown(s_axil_arready)) flag("s_axil_arready");
      if ($isunknown(s_axil_rvalid)) flag("s_axil_rvalid");
      if (s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rresp)) flag("s_axil_rresp");
    end
  end

  // AXI4 MEMORY
  // Writes are kept by 32-byte beat address, reads return two beats from the
  // same store, one read at a time and in order.
  logic [255:0] memory [logic [34:0]];
  logic [39:0]  write_addresses [$];
  logic [255:0] write_beats [$];
  logic [39:0]  read_addresses [$];
  logic [3:0]   read_ids [$];
  int           responses_due = 0;
  int           read_beat = 0;
  int           axi_writes = 0;
  int           axi_reads = 0;

  function automatic logic [255:0] stored(logic [39:0] address);
    logic [34:0] beat = address[39:5];
    return memory.exists(beat) ? memory[beat] : '0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) write_addresses.push_back(m_axi_awaddr);
      if (m_axi_wvalid === 1'b1 && m_axi_wready) write_beats.push_back(m_axi_wdata);
      while (write_addresses.size() > 0 && write_beats.size() > 0) begin
        memory[write_addresses[0][39:5]] = write_beats[0];
        void'(write_addresses.pop_front());
        void'(write_beats.pop_front());
        responses_due++;
        axi_writes++;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        responses_due--;
      end
      m_axi_bvalid <= responses_due > 0;

      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        read_addresses.push_back(m_axi_araddr);
        read_ids.push_back(m_axi_arid);
        axi_reads++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (m_axi_rlast) begin
          void'(read_addresses.pop_front());
          void'(read_ids.pop_front());
          read_beat = 0;
        end else begin
          read_beat = 1;
        end
      end
      if (read_addresses.size() > 0) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= read_ids[0];
        m_axi_rdata <= stored(read_addresses[0] + 40'(32 * read_beat));
        m_axi_rlast <= read_beat == 1;
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
      end
    end
  end

  // STIMULUS TASKS
  int stalls = 0;
  int beats = 0;
  int register_writes = 0;
  int register_reads = 0;
  int replays = 0;
  logic [31:0] read_value;

  task automatic report();
    $display("XCHECK DONE edges %0d unknowns %0d stalls %0d beats %0d register_writes %0d register_reads %0d replays %0d axi_writes %0d axi_reads %0d",
             edges, unknowns, stalls, beats, register_writes, register_reads, replays, axi_writes, axi_reads);
  endtask

  // A few timed-out handshakes end the run, since the rest would only wait
  // on the same fault.
  task automatic stall(string what);
    $display("XCHECK stall: %s after %0d cycles", what, WAIT_LIMIT);
    stalls++;
    if (stalls >= 3) begin
      report();
      $finish;
    end
  endtask

  // AXI4-Lite inputs change half a clk period after a cfg_clk rising edge.
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) stall($sformatf("register write 0x%03h", address));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) stall("B response");
    @(posedge cfg_clk);
    @(negedge clk);
    register_writes++;
  endtask

  task automatic register_read(logic [11:0] address);
    int waited = 0;
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) stall($sformatf("register read 0x%03h", address));
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) stall("R response");
    read_value = s_axil_rdata;
    @(posedge cfg_clk);
    @(negedge clk);
    register_reads++;
  endtask

  task automatic send_beat(logic [255:0] data);
    int waited = 0;
    ms_valid = 1'b1;
    ms_data = data;
    do begin
      @(posedge clk);
      waited++;
    end while (ms_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) stall("meshlet beat");
    @(negedge clk);
    ms_valid = 1'b0;
    beats++;
  endtask

  // Every primitive of the first meshlet covers the whole window, so its
  // tiles get full entries. The others cover random ranges.
  task automatic send_meshlet(int index, bit frame_start, logic [4:0] x0, logic [4:0] y0, bit whole);
    logic [255:0] header;
    logic [255:0] primitives;
    header = '0;
    header[23:0] = 24'(index);
    header[24] = frame_start;
    header[29:25] = x0;
    header[34:30] = y0;
    send_beat(header);
    for (int beat = 0; beat < 2; beat++) begin
      for (int p = 0; p < 32; p++) begin
        primitives[8 * p +: 8] = whole ? 8'b11_00_11_00 : 8'($urandom);
      end
      send_beat(primitives);
    end
  endtask

  task automatic replay(logic [9:0] tile);
    int waited = 0;
    int outputs = 0;
    @(negedge clk);
    rp_req_valid = 1'b1;
    rp_req_tile = tile;
    do begin
      @(posedge clk);
      waited++;
    end while (rp_req_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) stall("replay request");
    @(negedge clk);
    rp_req_valid = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (rp_out_valid === 1'b1 && rp_out_ready) begin
        outputs++;
        if (rp_out_last === 1'b1) break;
      end
      if (waited >= WAIT_LIMIT) begin
        stall("replay output");
        break;
      end
    end
    @(negedge clk);
    replays++;
  endtask

  // SEQUENCE
  initial begin
    repeat (CHECK_FROM) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Idle
    repeat (16) @(negedge clk);
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    rp_out_ready = 1'b1;
    repeat (16) @(negedge clk);

    // Configuration
    register_read(12'h000);
    register_read(12'h008);
    register_write(12'h010, 32'h0010_0000);
    register_write(12'h014, 32'h0000_0001);
    register_write(12'h018, 32'd512);

    // Binning
    for (int m = 0; m < MESHLETS; m++) begin
      send_meshlet(m, m == 0, m == 0 ? 5'd0 : 5'($urandom_range(0, 28)), m == 0 ? 5'd0 : 5'($urandom_range(0, 28)), m == 0);
    end

    // Flush
    register_write(12'h004, 32'h1);
    for (int poll = 0; poll < 200; poll++) begin
      register_read(12'h008);
      if (read_value[1] === 1'b1) break;
    end
    if (read_value[1] !== 1'b1) stall("flush");

    // Replay of covered tiles and of one that has no entry
    replay(10'd0);
    replay(10'd1);
    replay(10'd33);
    replay(10'd1023);

    // Binning again, then idle
    send_meshlet(MESHLETS, 1'b0, 5'd2, 5'd2, 1'b1);
    register_read(12'h01C);
    repeat (64) @(negedge clk);

    report();
    $finish;
  end

endmodule
