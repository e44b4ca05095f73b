// AXI4-Lite configuration slave with register storage on the core clock.
module mbr_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             drain,
  input  logic             core_rst,
  input  logic             power_on,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,

  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axil_awaddr,   // bits [1:0] are ignored
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,    // every write is whole
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axil_araddr,   // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  output logic [39:0]      pool_base,
  output logic [19:0]      pool_blocks,
  output logic             cmd_flush,
  output logic             cmd_release,
  input  logic [7:0]       status,
  input  logic [20:0]      blocks_used,
  input  logic             frame_clear,
  input  logic [LANES-1:0] drop_event,
  input  logic [LANES-1:0] evict_event,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0] early_close_event,   // read from revision B on
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             wr_error_event,
  input  logic             rd_error_event
);

  // Register word addresses, byte offset bits [11:2]
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_POOL_BASE_LO = 10'h004;
  localparam logic [9:0] REG_POOL_BASE_HI = 10'h005;
  localparam logic [9:0] REG_POOL_BLOCKS = 10'h006;
  localparam logic [9:0] REG_BLOCKS_USED = 10'h007;
  localparam logic [9:0] REG_DROPS = 10'h008;
  localparam logic [9:0] REG_EVICTIONS = 10'h009;
  localparam logic [9:0] REG_AXI_ERRORS = 10'h00A;

  localparam logic [31:0] ID_VALUE = {24'h4D4252, 4'd0, 4'(LANES)};
  localparam logic [7:0] STATUS_IN_RESET = 8'h24;    // RELEASED and CORE_RESET

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Longest wait for an owed response before a configuration reset acts
  // anyway. Without it a power-up state with BVALID or RVALID set and no
  // BREADY or RREADY would never leave reset.
  localparam logic [7:0] RESPONSE_WAIT = 8'd255;

  // CONFIGURATION RESET
  logic       cfg_rst_request;
  logic       cfg_pending;
  logic       cfg_closing;
  logic       cfg_rst;
  logic [7:0] response_wait;
  logic       response_owed;

  logic       write_grant;
  logic       read_grant;
  logic       write_req;
  logic       write_accept;
  logic       read_accept;
  logic       channel_busy;
  logic       channel_open;

  mbr_reset_sync u_cfg_sync (
    .clk   (cfg_clk),
    .pin_n (cfg_rst_n),
    .rst   (cfg_rst_request)
  );

  // A pin pulse shorter than an owed response still resets the slave once,
  // so the request is held until the reset has acted.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_request) begin
      cfg_pending <= 1'b1;
    end else if (cfg_rst) begin
      cfg_pending <= 1'b0;
    end
  end

  assign cfg_closing = cfg_rst_request | cfg_pending;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_closing || power_on) begin
      response_wait <= '0;
    end else if (response_wait != RESPONSE_WAIT) begin
      response_wait <= response_wait + 8'd1;
    end
  end

  // An accepted transfer is answered before the slave resets, except in a
  // power-on reset, where what is owed may be unknown.
  assign response_owed = write_req | s_axil_bvalid | s_axil_rvalid;
  assign cfg_rst = cfg_closing & (power_on | !response_owed | (response_wait == RESPONSE_WAIT));

  // CHANNEL HANDSHAKES
  // The grants are registered one cycle after the valids are seen, because
  // the valids arrive late in the cfg_clk period. The synchronized request
  // also closes a grant already given, so no transfer is taken at the edge
  // where the reset may act.
  assign channel_busy = write_grant | read_grant | write_req | s_axil_bvalid | s_axil_rvalid;
  assign channel_open = !channel_busy & !cfg_closing;

  assign s_axil_awready = write_grant & !cfg_closing;
  assign s_axil_wready = write_grant & !cfg_closing;
  assign s_axil_arready = read_grant & !cfg_closing;

  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept = s_axil_arready & s_axil_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_grant <= 1'b0;
      read_grant <= 1'b0;
      write_req <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_grant <= channel_open & s_axil_awvalid & s_axil_wvalid;
      read_grant <= channel_open & s_axil_arvalid & !s_axil_awvalid & !s_axil_wvalid;
      write_req <= write_accept;

      if (write_req) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // CHANNEL DATA
  // Address and data follow the inputs while the channel is idle and freeze
  // at the grant, so they stay stable through the write request.
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [9:0]  read_addr;
  logic [31:0] read_value;
  logic        write_refused;
  logic        bresp_error;

  always_ff @(posedge cfg_clk) begin
    if (!channel_busy) begin
      write_addr <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
      read_addr <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_req) begin
      bresp_error <= write_refused;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_grant) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_bresp = bresp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rresp = RESP_OKAY;

  // WRITE TRANSFER TO CLK
  // write_req is high for one cfg_clk period, which is two clk cycles. Every
  // cfg_clk edge is a clk edge, so the clk side takes it without a
  // synchronizer and writes in the first of the two cycles.
  logic write_seen;
  logic write_strobe;

  always_ff @(posedge clk) begin
    write_seen <= write_req;
  end

  assign write_strobe = write_req & !write_seen;

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      write_refused <= drain;
    end
  end

  // CONTROL AND POOL REGISTERS
  logic [31:6] pool_base_lo;
  logic [7:0]  pool_base_hi;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_flush <= 1'b0;
      cmd_release <= 1'b0;
    end else begin
      cmd_flush <= write_strobe && write_addr == REG_CTRL && write_data[0];
      cmd_release <= write_strobe && write_addr == REG_CTRL && write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pool_base_lo <= '0;
      pool_base_hi <= '0;
      pool_blocks <= '0;
    end else if (write_strobe) begin
      case (write_addr)
        REG_POOL_BASE_LO: pool_base_lo <= write_data[31:6];
        REG_POOL_BASE_HI: pool_base_hi <= write_data[7:0];
        REG_POOL_BLOCKS:  pool_blocks <= write_data[19:0];
        default: ;
      endcase
    end
  end

  assign pool_base = {pool_base_hi, pool_base_lo, 6'd0};

  // EVENT COUNTERS
  // DROPS, EVICTIONS and AXI_ERRORS in that order. The offset of EARLY_CLOSES
  // is reserved and reads 0 in this revision.
  localparam int COUNTERS = 3;

  logic [LANES-1:0] counter_events [COUNTERS];
  logic [15:0]      counter_value [COUNTERS];

  assign counter_events[0] = drop_event;
  assign counter_events[1] = evict_event;
  assign counter_events[2] = LANES'({rd_error_event, wr_error_event});

  // The low three bits take the events and the upper thirteen only a carry,
  // so the increment and the saturation test of the upper part start from
  // the counter alone and the events pick the result late.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [2:0]  increment;
    logic [3:0]  low_sum;
    logic [12:0] high;
    logic [12:0] high_plus;
    logic        high_full;

    always_comb begin
      increment = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        increment = increment + 3'(counter_events[index][lane]);
      end
    end

    assign high = counter_value[index][15:3];
    assign high_plus = high + 13'd1;
    assign high_full = &high;
    assign low_sum = {1'b0, counter_value[index][2:0]} + {1'b0, increment};

    always_ff @(posedge clk) begin
      if (core_rst || frame_clear) begin
        counter_value[index] <= '0;
      end else if (|counter_events[index]) begin
        if (!low_sum[3]) begin
          counter_value[index] <= {high, low_sum[2:0]};
        end else if (high_full) begin
          counter_value[index] <= 16'hFFFF;
        end else begin
          counter_value[index] <= {high_plus, low_sum[2:0]};
        end
      end
    end
  end

  // READ SELECT
  // The cfg_clk read-data register samples the clk registers directly. From
  // the start of the drain every register reads its reset value, because the
  // core reset will clear what the drain leaves.
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    case (read_addr)
      REG_STATUS:       core_value = {24'd0, status};
      REG_POOL_BASE_LO: core_value = {pool_base_lo, 6'd0};
      REG_POOL_BASE_HI: core_value = {24'd0, pool_base_hi};
      REG_POOL_BLOCKS:  core_value = {12'd0, pool_blocks};
      REG_BLOCKS_USED:  core_value = {11'd0, blocks_used};
      REG_DROPS:        core_value = {16'd0, counter_value[0]};
      REG_EVICTIONS:    core_value = {16'd0, counter_value[1]};
      REG_AXI_ERRORS:   core_value = {16'd0, counter_value[2]};
      default: ;
    endcase
  end

  always_comb begin
    if (read_addr == REG_ID) begin
      read_value = ID_VALUE;
    end else if (drain) begin
      read_value = (read_addr == REG_STATUS) ? {24'd0, STATUS_IN_RESET} : '0;
    end else begin
      read_value = core_value;
    end
  end

endmodule
