// Scan outputs held low outside scan mode.
module scan_out_gate #(
  parameter int CHAINS = 16
) (
  input  logic [CHAINS-1:0] chain_out,
  input  logic              scan_mode,
  output logic [CHAINS-1:0] scan_out
);

  // Cells are instantiated so that chain stitching finds one fixed pin per chain end
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    AND2x2_ASAP7_75t_R u_gate (
      .A (chain_out[i]),
      .B (scan_mode),
      .Y (scan_out[i])
    );
  end

endmodule
