// Value change dump of the design's top-level nets, bound into the top-level testbench.
module saki_efe_vcd;
  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "saki_efe.vcd";
    $dumpfile(path);
    $dumpvars(1, saki_efe_tb.dut);
  end
endmodule

bind saki_efe_tb saki_efe_vcd u_vcd ();
