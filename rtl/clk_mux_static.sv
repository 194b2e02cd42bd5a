// Clock select by a static test signal, one AND-OR cell in the clock path.
module clk_mux_static (
  input  logic clk0,
  input  logic clk1,
  input  logic select,   // changed only with both clocks quiet
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  AO22x2_ASAP7_75t_SL u_clk_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
