// Domain reset with asynchronous power-on assertion and two-flop synchronized release.
module rst_sync (
  input  logic clk,
  input  logic por_n,      // power-on, asynchronous
  input  logic request_n,  // domain reset pin, sampled like a level
  output logic rst         // active high, straight from a flop
);

  logic sync_meta_q;
  logic sync_out_q;

  // The second flop is set, not cleared, so rst needs no inverter after it
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      sync_meta_q <= 1'b1;
      sync_out_q <= 1'b1;
    end else begin
      sync_meta_q <= ~request_n;
      sync_out_q <= sync_meta_q;
    end
  end

  assign rst = sync_out_q;

endmodule
