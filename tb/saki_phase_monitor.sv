// Measures every high and low phase of one clock and flags those under the limit.
`timescale 1ns/1ps
module saki_phase_monitor #(
  parameter real LIMIT_PS = 500.0
) (
  input logic clock,
  input logic enable
);

  string   name = "clock";
  int      violations = 0;
  realtime shortest = 1.0e9;        // in ns, over every enabled phase
  realtime last_edge = 0.0;
  bit      armed = 0;

  always @(clock) begin
    if (!enable) begin
      armed = 0;
    end else begin
      if (armed) begin
        realtime phase;
        phase = $realtime - last_edge;
        if (phase < shortest)
          shortest = phase;
        // Half a picosecond of slack absorbs rounding of the real-valued time.
        if (phase * 1000.0 < LIMIT_PS - 0.5) begin
          violations++;
          if (violations <= 8)
            $display("ERROR: %0t: %s phase of %0.1f ps ending at a %s edge", $realtime, name, phase * 1000.0,
                     clock ? "rising" : "falling");
        end
      end
      armed = 1;
      last_edge = $realtime;
    end
  end

endmodule
