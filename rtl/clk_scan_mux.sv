// Glitch-free select between the functional core clock and clk_scan.
module clk_scan_mux #(
  parameter int TIMEOUT = 8   // clk_scan cycles before a silent functional clock is overridden
) (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic por_n,       // power-on, asynchronous
  output logic clk_out
);

  localparam int COUNT_W = $clog2(TIMEOUT + 1);

  logic               cmux_func_on_q;
  logic               cmux_scan_on_q;
  logic               cmux_func_allow_q;
  logic [COUNT_W-1:0] cmux_wait_q;
  logic               func_mode_sync;
  logic               func_scan_on_sync;
  logic               scan_mode_sync;
  logic               scan_func_on_sync;
  logic               wait_done;

  // FUNCTIONAL SIDE
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b00)) u_func_sync (
    .clk   (clk_func),
    .rst_n (por_n),
    .d     ({scan_mode, cmux_scan_on_q}),
    .q     ({func_mode_sync, func_scan_on_sync})
  );

  always_ff @(negedge clk_func or negedge por_n) begin
    if (!por_n)
      cmux_func_on_q <= 1'b1;
    else
      cmux_func_on_q <= ~func_mode_sync & ~func_scan_on_sync;
  end

  // SCAN SIDE
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b01)) u_scan_sync (
    .clk   (clk_scan),
    .rst_n (por_n),
    .d     ({scan_mode, cmux_func_on_q}),
    .q     ({scan_mode_sync, scan_func_on_sync})
  );

  assign wait_done = (cmux_wait_q == COUNT_W'(TIMEOUT));

  // A stopped functional clock never drops its enable. After TIMEOUT scan
  // cycles the functional term is blocked at the output gate instead.
  always_ff @(posedge clk_scan or negedge por_n) begin
    if (!por_n)
      cmux_wait_q <= '0;
    else if (!scan_mode_sync || !scan_func_on_sync)
      cmux_wait_q <= '0;
    else if (!wait_done)
      cmux_wait_q <= cmux_wait_q + 1'b1;
  end

  always_ff @(negedge clk_scan or negedge por_n) begin
    if (!por_n) begin
      cmux_scan_on_q <= 1'b0;
      cmux_func_allow_q <= 1'b1;
    end else begin
      cmux_scan_on_q <= scan_mode_sync & (~scan_func_on_sync | wait_done | ~cmux_func_allow_q);
      cmux_func_allow_q <= ~scan_mode_sync | (cmux_func_allow_q & ~wait_done);
    end
  end

  // OUTPUT GATE
  AO32x2_ASAP7_75t_SL u_clk_or (
    .A1 (clk_func),
    .A2 (cmux_func_on_q),
    .A3 (cmux_func_allow_q),
    .B1 (clk_scan),
    .B2 (cmux_scan_on_q),
    .Y  (clk_out)
  );

endmodule
