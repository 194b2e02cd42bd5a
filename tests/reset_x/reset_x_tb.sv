// Power-on of saki_efe from an unknown state, with every control output watched for X.
`timescale 1ns/1ps
module reset_x_tb;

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

  // SETTINGS
  bit  pll_a_running;
  real reset_ns;
  real watch_ns;

  initial begin
    pll_a_running = 1;
    if ($test$plusargs("pll_a_off"))
      pll_a_running = 0;
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 100.0;
    if (!$value$plusargs("watch_ns=%f", watch_ns))
      watch_ns = 250.0;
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
      pll_a = pll_a_running ? ~pll_a : 1'b0;
    end
  end

  initial begin
    #0.311;
    forever begin
      #0.8;
      pll_b = ~pll_b;
    end
  end

  initial begin
    #0.733;
    forever begin
      #1.25;
      clk_fab = ~clk_fab;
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
  // Scan is off and the stream and bus inputs stay idle. The output ports are ready, so
  // that nothing but the reset holds their valids low.
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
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
    fab_out_tready = 1;
    cry_out_tready = 1;
    ahb_hsel = 0;
    ahb_hwrite = 0;
    ahb_hready = 1;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 37;

  logic [CONTROLS-1:0] controls;
  assign controls = {
    fab_in_tready, cry_in_tready,
    fab_out_tvalid, fab_out_tsop, fab_out_tlast, fab_out_texc,
    cry_out_tvalid, cry_out_tsop, cry_out_tlast, cry_out_texc,
    ahb_hreadyout, ahb_hresp, ahb_irq,
    scan_out,
    fab_clk, cry_clk
  };

  function automatic string unknown_names(logic [CONTROLS-1:0] value);
    string names[CONTROLS];
    string text;
    names[36] = "fab_in_tready";
    names[35] = "cry_in_tready";
    names[34] = "fab_out_tvalid";
    names[33] = "fab_out_tsop";
    names[32] = "fab_out_tlast";
    for (int i = 0; i < 4; i++)
      names[28 + i] = $sformatf("fab_out_texc[%0d]", i);
    names[27] = "cry_out_tvalid";
    names[26] = "cry_out_tsop";
    names[25] = "cry_out_tlast";
    for (int i = 0; i < 4; i++)
      names[21 + i] = $sformatf("cry_out_texc[%0d]", i);
    names[20] = "ahb_hreadyout";
    names[19] = "ahb_hresp";
    names[18] = "ahb_irq";
    for (int i = 0; i < 16; i++)
      names[2 + i] = $sformatf("scan_out[%0d]", i);
    names[1] = "fab_clk";
    names[0] = "cry_clk";
    text = "";
    for (int i = CONTROLS - 1; i >= 0; i--)
      if ($isunknown(value[i]))
        text = {text, text == "" ? "" : " ", names[i]};
    return text;
  endfunction

  // WATCH
  // Every change of a control output inside the window is checked, and so is its value at
  // the window's start.
  bit      watching = 0;
  int      unknown_events = 0;
  int      fab_clk_edges = 0;
  int      cry_clk_edges = 0;
  realtime release_time;

  always @(controls or watching) begin
    if (watching && $isunknown(controls)) begin
      unknown_events++;
      if (unknown_events <= 10)
        $display("ERROR: %0.3f ns after release: unknown %s", $realtime - release_time, unknown_names(controls));
    end
  end

  always @(posedge fab_clk)
    if (watching)
      fab_clk_edges++;

  always @(posedge cry_clk)
    if (watching)
      cry_clk_edges++;

  // POWER-ON
  initial begin
    rst_core_n = 0;
    rst_fab_n = 0;
    #(reset_ns);
    rst_core_n = 1;
    rst_fab_n = 1;
    release_time = $realtime;
    watching = 1;
    #(watch_ns);
    watching = 0;
    $display("reset_x: pll_a %s, %0.1f ns of reset, %0.1f ns watched after release, %0d rising edges of fab_clk and %0d of cry_clk",
             pll_a_running ? "running" : "held at 0", reset_ns, watch_ns, fab_clk_edges, cry_clk_edges);
    if (unknown_events == 0 && fab_clk_edges > 0 && cry_clk_edges > 0) begin
      $display("RESET_X PASS unknown_events 0");
    end else begin
      if (fab_clk_edges == 0 || cry_clk_edges == 0)
        $display("ERROR: a forwarded clock did not run after release");
      $display("RESET_X FAIL unknown_events %0d", unknown_events);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
