// Shift of a random pattern through every scan chain of a stitched saki_efe netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;

  // PINS
  logic         pll_a;
  logic         pll_b;
  logic         clk_fab;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_fab_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         fab_clk;
  logic         cry_clk;

  logic         fab_in_tvalid;
  logic         fab_in_tready;
  logic [511:0] fab_in_tdata;
  logic [63:0]  fab_in_tkeep;
  logic         fab_in_tsop;
  logic         fab_in_tlast;
  logic [7:0]   fab_in_tsa;
  logic [15:0]  fab_in_tlen;

  logic         fab_out_tvalid;
  logic         fab_out_tready;
  logic [511:0] fab_out_tdata;
  logic [63:0]  fab_out_tkeep;
  logic         fab_out_tsop;
  logic         fab_out_tlast;
  logic [7:0]   fab_out_tsa;
  logic [15:0]  fab_out_tlen;
  logic [3:0]   fab_out_texc;

  logic         cry_out_tvalid;
  logic         cry_out_tready;
  logic [511:0] cry_out_tdata;
  logic [63:0]  cry_out_tkeep;
  logic         cry_out_tsop;
  logic         cry_out_tlast;
  logic [7:0]   cry_out_tsa;
  logic [15:0]  cry_out_tlen;
  logic [3:0]   cry_out_texc;

  logic         cry_in_tvalid;
  logic         cry_in_tready;
  logic [511:0] cry_in_tdata;
  logic [63:0]  cry_in_tkeep;
  logic         cry_in_tsop;
  logic         cry_in_tlast;
  logic [7:0]   cry_in_tsa;
  logic [15:0]  cry_in_tlen;

  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  saki_efe dut (.*);

  // CHAIN TABLE
  // Lengths and inversions come as plusargs (+length3=1085 +invert3=1), one pair a chain.
  int lengths[CHAINS];
  bit inverts[CHAINS];
  int longest;
  bit functional_clocks;
  int unsigned seed;
  int setup_errors = 0;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), lengths[i]) || lengths[i] < 1) begin
        $display("ERROR: no length for chain %0d", i);
        setup_errors++;
        lengths[i] = 1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", i), value)) begin
        $display("ERROR: no inversion for chain %0d", i);
        setup_errors++;
        value = 0;
      end
      inverts[i] = value != 0;
      longest = lengths[i] > longest ? lengths[i] : longest;
    end
    functional_clocks = !$test$plusargs("functional_clocks_off");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // CLOCKS
  initial begin
    pll_a = 0;
    pll_b = 0;
    clk_fab = 0;
    clk_scan = 0;
  end

  initial begin
    #0.137;
    forever begin
      #0.5;
      pll_a = functional_clocks ? ~pll_a : 1'b0;
    end
  end

  initial begin
    #0.311;
    forever begin
      #0.8;
      pll_b = functional_clocks ? ~pll_b : 1'b0;
    end
  end

  initial begin
    #0.733;
    forever begin
      #1.25;
      clk_fab = functional_clocks ? ~clk_fab : 1'b0;
    end
  end

  initial begin
    #1.9;
    forever begin
      #5.0;
      clk_scan = ~clk_scan;
    end
  end

  // QUIET INPUTS
  initial begin
    fab_in_tvalid = 0;
    fab_in_tdata = '0;
    fab_in_tkeep = '0;
    fab_in_tsop = 0;
    fab_in_tlast = 0;
    fab_in_tsa = '0;
    fab_in_tlen = '0;
    cry_in_tvalid = 0;
    cry_in_tdata = '0;
    cry_in_tkeep = '0;
    cry_in_tsop = 0;
    cry_in_tlast = 0;
    cry_in_tsa = '0;
    cry_in_tlen = '0;
    fab_out_tready = 0;
    cry_out_tready = 0;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_hready = 1;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // SHIFT
  // Bit k of a chain enters at the k-th rising edge of clk_scan and leaves scan_out after
  // its edge k + length - 1, once per flop inverted by the report's count.
  bit pattern[CHAINS][];
  int compared[CHAINS];
  int mismatches[CHAINS];

  task automatic shift_all(int cycles);
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[cycles];
      foreach (pattern[i][k])
        pattern[i][k] = 1'($urandom);
      compared[i] = 0;
      mismatches[i] = 0;
    end
    @(negedge clk_scan);
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern[i][0];
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_scan);
      for (int i = 0; i < CHAINS; i++) begin
        int k;
        k = t - lengths[i] + 1;
        if (k >= 0) begin
          logic expected;
          expected = pattern[i][k] ^ inverts[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("ERROR: chain %0d, edge %0d: scan_out %b, expected %b (bit %0d)", i, t, scan_out[i],
                       expected, k);
          end
        end
        if (t + 1 < cycles)
          scan_in[i] = pattern[i][t + 1];
      end
    end
  endtask

  // RUN
  initial begin
    real start;
    real period;
    int cycles;
    int total_compared;
    int total_mismatches;
    bit short_run;
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    rst_core_n = 0;
    rst_fab_n = 0;
    #100.0;
    rst_core_n = 1;
    rst_fab_n = 1;
    process::self().srandom(seed);

    // The scan muxes move to clk_scan within a few scan cycles of power-on.
    repeat (30)
      @(posedge clk_scan);
    @(posedge fab_clk);
    start = $realtime;
    repeat (4)
      @(posedge fab_clk);
    period = ($realtime - start) / 4.0;
    if (period < 9.9 || period > 10.1) begin
      $display("ERROR: core clock period %0.3f ns in scan mode", period);
      setup_errors++;
    end

    cycles = 2 * longest + 32;
    shift_all(cycles);

    total_compared = 0;
    total_mismatches = 0;
    short_run = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %2d, length %4d, %s: %0d bits compared, %0d mismatches", i, lengths[i],
               inverts[i] ? "inverting" : "not inverting", compared[i], mismatches[i]);
      total_compared += compared[i];
      total_mismatches += mismatches[i];
      if (compared[i] < lengths[i])
        short_run = 1;
    end
    $display("scan_shift: functional clocks %s, %0d cycles of clk_scan", functional_clocks ? "running" : "stopped",
             cycles);
    if (setup_errors == 0 && total_mismatches == 0 && !short_run) begin
      $display("SCAN_SHIFT PASS mismatches 0 compared %0d", total_compared);
    end else begin
      $display("SCAN_SHIFT FAIL mismatches %0d compared %0d", total_mismatches + setup_errors, total_compared);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
