// Mode register and the drain, switch and resume sequence of a mode change.
module mode_ctrl #(
  parameter int TIMEOUT = 64   // clk_fab cycles to wait for the new clock
) (
  input  logic clk,             // clk_fab
  input  logic por,             // power-on, synchronous
  input  logic por_n,           // power-on, asynchronous
  input  logic mode_write,
  input  logic mode_wdata,
  output logic mode_high,       // MODE.HIGH
  output logic current,         // MODE_STATUS.CURRENT
  output logic switching,       // MODE_STATUS.SWITCHING
  output logic failed,          // MODE_STATUS.FAILED
  output logic switch_done,     // pulse
  output logic switch_failed,   // pulse
  output logic drain,           // to the core
  input  logic drained,         // core domain
  output logic select_high,     // to the core clock mux
  input  logic high_active,     // mux status, clk_fab domain
  input  logic low_active       // mux status, clk_fab domain
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_DRAIN,
    MODE_SWITCH,
    MODE_FALLBACK,
    MODE_RESUME
  } mode_state_t;

  localparam int TIMER_W = $clog2(TIMEOUT + 1);

  mode_state_t        state_q;
  logic               mode_q;
  logic               current_q;
  logic               failed_q;
  logic               select_q;
  logic               drain_q;
  logic               done_q;
  logic               fail_pulse_q;
  logic [TIMER_W-1:0] timer_q;
  logic               drained_sync;
  logic               target_active;
  logic               timed_out;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_drained_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (drained),
    .q     (drained_sync)
  );

  assign target_active = select_q ? high_active : low_active;
  assign timed_out = (timer_q == TIMER_W'(TIMEOUT));

  // SWITCH SEQUENCE
  // Only power-on resets this block, so a switch under way finishes across
  // a fab reset. A MODE write during a switch is ignored.
  always_ff @(posedge clk) begin
    if (por) begin
      state_q <= MODE_IDLE;
      mode_q <= 1'b0;
      current_q <= 1'b0;
      failed_q <= 1'b0;
      select_q <= 1'b0;
      drain_q <= 1'b0;
      done_q <= 1'b0;
      fail_pulse_q <= 1'b0;
      timer_q <= '0;
    end else begin
      done_q <= 1'b0;
      fail_pulse_q <= 1'b0;
      case (state_q)
        MODE_IDLE: begin
          if (mode_write && mode_wdata != mode_q) begin
            mode_q <= mode_wdata;
            failed_q <= 1'b0;
            drain_q <= 1'b1;
            state_q <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (drained_sync) begin
            select_q <= mode_q;
            timer_q <= '0;
            state_q <= MODE_SWITCH;
          end
        end
        MODE_SWITCH: begin
          timer_q <= timer_q + 1'b1;
          if (target_active) begin
            current_q <= select_q;
            drain_q <= 1'b0;
            state_q <= MODE_RESUME;
          end else if (timed_out) begin
            select_q <= current_q;
            mode_q <= current_q;
            failed_q <= 1'b1;
            state_q <= MODE_FALLBACK;
          end
        end
        MODE_FALLBACK: begin
          if (target_active) begin
            drain_q <= 1'b0;
            state_q <= MODE_RESUME;
          end
        end
        default: begin
          if (!drained_sync) begin
            done_q <= ~failed_q;
            fail_pulse_q <= failed_q;
            state_q <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  assign mode_high = mode_q;
  assign current = current_q;
  assign switching = (state_q != MODE_IDLE);
  assign failed = failed_q;
  assign switch_done = done_q;
  assign switch_failed = fail_pulse_q;
  assign drain = drain_q;
  assign select_high = select_q;

endmodule
