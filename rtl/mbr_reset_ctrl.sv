// Core reset sequencing: AXI4 drain, then the synchronous core reset.
module mbr_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic wr_outstanding,
  input  logic rd_outstanding,
  output logic power_on,
  output logic drain,
  output logic core_rst
);

  // Last count before the forced reset, so that core_rst is high in the
  // cycle after the 1,024th edge from the pin falling (two synchronizer edges
  // and one for armed).
  localparam logic [9:0] WAIT_LIMIT = 10'd1021;

  logic       request;
  logic       cfg_request;
  logic       pending;
  logic [9:0] wait_count;
  logic       timeout;
  logic       armed;

  mbr_reset_sync u_sync (
    .clk   (clk),
    .pin_n (rst_n),
    .rst   (request)
  );

  mbr_reset_sync u_cfg_sync (
    .clk   (clk),
    .pin_n (cfg_rst_n),
    .rst   (cfg_request)
  );

  // Both pins low is the power-on reset. It resets at once, without the
  // drain, because no count of outstanding transfers is known at power-up.
  // The configuration slave takes this decision rather than making its own.
  assign power_on = request & cfg_request;

  // A pin pulse shorter than the drain still resets the core once, so the
  // request is held until the reset has acted.
  always_ff @(posedge clk) begin
    if (request) begin
      pending <= 1'b1;
    end else if (armed) begin
      pending <= 1'b0;
    end
  end

  assign drain = request | pending;

  // DRAIN TIMEOUT
  assign timeout = wait_count >= WAIT_LIMIT;

  always_ff @(posedge clk) begin
    if (!drain || power_on) begin
      wait_count <= '0;
    end else if (!timeout) begin
      wait_count <= wait_count + 10'd1;
    end
  end

  // RESET AFTER THE DRAIN
  // The reset holds while the pin is low and for one cycle after a pulse
  // that ended during the drain.
  always_ff @(posedge clk) begin
    if (!drain) begin
      armed <= 1'b0;
    end else if (armed && !request) begin
      armed <= 1'b0;
    end else if (power_on || timeout || (!wr_outstanding && !rd_outstanding)) begin
      armed <= 1'b1;
    end
  end

  assign core_rst = armed;

endmodule
