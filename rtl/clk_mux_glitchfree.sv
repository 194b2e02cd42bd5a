// Glitch-free select between the two core PLLs, up on pll_b from power-on.
module clk_mux_glitchfree (
  input  logic clk_low,       // pll_b
  input  logic clk_high,      // pll_a
  input  logic por_n,         // power-on, asynchronous
  input  logic status_clk,    // clk_fab
  input  logic select_high,   // status_clk domain
  output logic clk_out,
  output logic high_active,   // status_clk domain
  output logic low_active     // status_clk domain
);

  logic cmux_high_on_q;
  logic cmux_low_on_q;
  logic high_select_sync;
  logic high_low_on_sync;
  logic low_select_sync;
  logic low_high_on_sync;

  // HIGH SIDE
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b01)) u_high_sync (
    .clk   (clk_high),
    .rst_n (por_n),
    .d     ({select_high, cmux_low_on_q}),
    .q     ({high_select_sync, high_low_on_sync})
  );

  // Enables change on the falling edge, while their own clock is low
  always_ff @(negedge clk_high or negedge por_n) begin
    if (!por_n)
      cmux_high_on_q <= 1'b0;
    else
      cmux_high_on_q <= high_select_sync & ~high_low_on_sync;
  end

  // LOW SIDE
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b00)) u_low_sync (
    .clk   (clk_low),
    .rst_n (por_n),
    .d     ({select_high, cmux_high_on_q}),
    .q     ({low_select_sync, low_high_on_sync})
  );

  always_ff @(negedge clk_low or negedge por_n) begin
    if (!por_n)
      cmux_low_on_q <= 1'b1;
    else
      cmux_low_on_q <= ~low_select_sync & ~low_high_on_sync;
  end

  // OUTPUT GATE
  AO22x2_ASAP7_75t_SL u_clk_or (
    .A1 (clk_high),
    .A2 (cmux_high_on_q),
    .B1 (clk_low),
    .B2 (cmux_low_on_q),
    .Y  (clk_out)
  );

  // STATUS
  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b01)) u_status_sync (
    .clk   (status_clk),
    .rst_n (por_n),
    .d     ({cmux_high_on_q, cmux_low_on_q}),
    .q     ({high_active, low_active})
  );

endmodule
