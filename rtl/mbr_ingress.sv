// Meshlet stream ingress: three beats into one meshlet register.
module mbr_ingress
  import mbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ms_valid,
  output logic         ms_ready,
  input  logic [255:0] ms_data,
  input  logic         stop,
  output logic         boundary,
  output logic         frame_start_open,
  output logic         meshlet_valid,
  input  logic         meshlet_ready,
  output meshlet_t     meshlet
);

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_LOW = 2'd1;
  localparam logic [1:0] BEAT_HIGH = 2'd2;

  logic [1:0]           beat;
  logic                 accept;
  logic                 hold_frame;
  logic [MESHLET_W-1:0] header_meshlet;
  logic                 header_frame_start;
  logic [4:0]           header_x0;
  logic [4:0]           header_y0;
  logic [255:0]         ranges_low;
  logic [255:0]         ranges_high;
  logic [MESHLET_W-1:0] out_meshlet;
  logic                 out_frame_start;
  logic [4:0]           out_x0;
  logic [4:0]           out_y0;

  // BEAT ACCEPTANCE
  // Beat 1 writes the low half of the output register, so it waits until the
  // previous meshlet has left. A held frame-start meshlet also keeps the next
  // header out, which leaves the ingress at a boundary for a flush.
  assign hold_frame = meshlet_valid & out_frame_start;

  always_comb begin
    if (beat == BEAT_HIGH) begin
      ms_ready = 1'b1;
    end else if (beat == BEAT_LOW) begin
      ms_ready = !meshlet_valid;
    end else begin
      ms_ready = !stop && !hold_frame;
    end
  end

  assign accept = ms_valid & ms_ready;
  assign boundary = beat == BEAT_HEADER;

  // A frame-start header counts from the edge that accepts its header beat.
  assign frame_start_open = (beat != BEAT_HEADER) & header_frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= BEAT_HEADER;
    end else if (accept) begin
      beat <= (beat == BEAT_HIGH) ? BEAT_HEADER : beat + 2'd1;
    end
  end

  // BEAT DATA
  // The data registers load in every cycle of their beat, so their enables do
  // not wait for ms_valid. The load of the accepted beat is the last one.
  always_ff @(posedge clk) begin
    if (beat == BEAT_HEADER) begin
      header_meshlet <= ms_data[23:0];
      header_frame_start <= ms_data[24];
      header_x0 <= ms_data[29:25];
      header_y0 <= ms_data[34:30];
    end
  end

  always_ff @(posedge clk) begin
    if (beat == BEAT_LOW && !meshlet_valid) begin
      ranges_low <= ms_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat == BEAT_HIGH) begin
      ranges_high <= ms_data;
      out_meshlet <= header_meshlet;
      out_frame_start <= header_frame_start;
      out_x0 <= header_x0;
      out_y0 <= header_y0;
    end
  end

  assign meshlet.meshlet = out_meshlet;
  assign meshlet.frame_start = out_frame_start;
  assign meshlet.x0 = out_x0;
  assign meshlet.y0 = out_y0;
  assign meshlet.ranges = {ranges_high, ranges_low};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      meshlet_valid <= 1'b0;
    end else if (beat == BEAT_HIGH && accept) begin
      meshlet_valid <= 1'b1;
    end else if (meshlet_ready) begin
      meshlet_valid <= 1'b0;
    end
  end

endmodule
