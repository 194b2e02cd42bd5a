// Ready driver for one output port of the block.
`timescale 1ns/1ps
module saki_stream_sink (
  input  logic clk,
  output logic tready
);

  int     ready_percent = 100;      // 100: always ready
  int     stall_left = 0;           // cycles of forced backpressure still to go
  longint unsigned state = 64'h2545_f491_4f6c_dd1d;

  initial begin
    ready_percent = 100;
    stall_left = 0;
    state = 64'h2545_f491_4f6c_dd1d;
    tready = 1;
  end

  function void configure(int percent, longint unsigned seed);
    ready_percent = percent;
    state = seed | 1;
  endfunction

  function void stall(int cycles);
    stall_left = cycles;
  endfunction

  always @(negedge clk) begin
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    if (stall_left > 0) begin
      stall_left--;
      tready = 0;
    end else begin
      tready = ready_percent >= 100 || int'(state % 100) < ready_percent;
    end
  end

endmodule
