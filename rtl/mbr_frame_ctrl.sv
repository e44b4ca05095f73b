// Frame phases, flush sequence and replay enable.
module mbr_frame_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             drain,

  input  logic             cmd_flush,
  input  logic             cmd_release,

  input  logic             meshlet_valid,
  input  logic             meshlet_frame_start,
  input  logic             frame_start_open,
  output logic             pass_allow,
  input  logic             meshlet_pass,
  output logic             ingress_stop,
  input  logic             ingress_boundary,
  input  logic             expander_empty,

  input  logic [LANES-1:0] lane_idle,
  output logic             lane_flush_start,
  input  logic [LANES-1:0] lane_flush_done,
  input  logic             write_idle,

  input  logic             replay_busy,
  output logic             replay_enable,
  output logic             replay_clear,
  output logic             frame_clear,

  input  logic             alloc_exhausted,
  input  logic             wr_error_event,
  input  logic             rd_error_event,
  output logic [7:0]       status
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH_START,
    FLUSH_WAIT,
    FRAME_CLEAR,
    FRAME_PASS
  } state_t;

  state_t state;
  logic   flushed;
  logic   released;
  logic   dirty;
  logic   flush_pending;
  logic   frame_pending;
  logic   axi_error;

  // A flush begins only when everything before it has been binned, so the
  // pipeline must be empty and the ingress must hold no unfinished meshlet.
  // A held frame-start meshlet belongs to the next frame and does not count.
  // A flush written while a frame-start header is in or held waits for the
  // new frame, so a plain flush never starts beside one.
  logic waiting_frame_start;
  logic waiting_meshlet;
  logic frame_start_in;
  logic flush_for_frame;
  logic pipeline_empty;
  logic flush_ready;
  logic frame_ready;

  assign waiting_frame_start = meshlet_valid & meshlet_frame_start;
  assign waiting_meshlet = meshlet_valid & ~meshlet_frame_start;
  assign frame_start_in = frame_start_open | waiting_frame_start;
  assign flush_for_frame = flush_pending & frame_start_in;
  assign pipeline_empty = ingress_boundary & ~waiting_meshlet & expander_empty & (&lane_idle);
  assign flush_ready = flush_pending & ~replay_busy & pipeline_empty & ~waiting_frame_start;
  assign frame_ready = frame_pending & ~replay_busy & pipeline_empty & waiting_frame_start;

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      flushed <= 1'b0;
      released <= 1'b1;
      dirty <= 1'b0;
      flush_pending <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      if (cmd_flush) begin
        flush_pending <= 1'b1;
      end

      if (cmd_release) begin
        released <= 1'b1;
      end

      if (meshlet_pass) begin
        flushed <= 1'b0;
        dirty <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (waiting_frame_start & released) begin
            frame_pending <= 1'b1;
          end

          if (frame_ready) begin
            state <= dirty ? FLUSH_START : FRAME_CLEAR;
          end else if (flush_ready) begin
            state <= FLUSH_START;
          end
        end

        FLUSH_START: begin
          state <= FLUSH_WAIT;
        end

        FLUSH_WAIT: begin
          if ((&lane_flush_done) & write_idle) begin
            dirty <= 1'b0;
            if (frame_pending) begin
              state <= FRAME_CLEAR;
            end else begin
              flush_pending <= 1'b0;
              flushed <= 1'b1;
              state <= IDLE;
            end
          end
        end

        FRAME_CLEAR: begin
          released <= cmd_release;
          flushed <= 1'b0;
          state <= FRAME_PASS;
        end

        FRAME_PASS: begin
          if (meshlet_pass) begin
            frame_pending <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  assign lane_flush_start = (state == FLUSH_START);
  assign replay_clear = (state == FLUSH_START) | (state == FRAME_CLEAR);
  assign frame_clear = (state == FRAME_CLEAR);
  assign ingress_stop = flush_pending;

  // Meshlets wait while a replay request is in progress, and a frame-start
  // meshlet waits for its own sequence.
  assign pass_allow = (state == FRAME_PASS)
                    | ((state == IDLE) & ~meshlet_frame_start & ~replay_busy & ~frame_pending);

  assign replay_enable = (state == IDLE) & flushed & ~(flush_pending & ~flush_for_frame) & ~frame_pending
                       & ~waiting_meshlet & ~(waiting_frame_start & released) & ~drain;

  // STATUS
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      axi_error <= 1'b0;
    end else if (wr_error_event | rd_error_event) begin
      axi_error <= 1'b1;
    end
  end

  assign status[0] = flush_pending | (state == FLUSH_START) | (state == FLUSH_WAIT);
  assign status[1] = flushed;
  assign status[2] = released;
  assign status[3] = alloc_exhausted;
  assign status[4] = axi_error;
  assign status[5] = drain;
  assign status[6] = replay_busy;
  assign status[7] = waiting_frame_start & ~released & ~frame_pending;

endmodule
