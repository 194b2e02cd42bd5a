// Mode-switch testbench of saki_efe, for RTL and netlists.
`timescale 1ns/1ps
module mode_switch_tb;
  import saki_ref_pkg::*;
  import saki_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_MODE = 12'h008;
  localparam logic [11:0] REG_MODE_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_SA_INDEX = 12'h020;
  localparam logic [11:0] REG_SA_CMD = 12'h024;
  localparam logic [11:0] REG_SA_STATUS = 12'h028;
  localparam logic [11:0] REG_SA_TMPL0 = 12'h040;
  localparam logic [11:0] REG_SA_CTX0 = 12'h070;
  localparam logic [11:0] REG_SA_SEQ_LO = 12'h080;
  localparam logic [11:0] REG_SA_SEQ_HI = 12'h084;
  localparam logic [11:0] REG_STAT_CTRL = 12'h0f0;
  localparam logic [11:0] REG_STAT_STATUS = 12'h0f4;
  localparam logic [11:0] REG_ENC_PACKETS = 12'h100;
  localparam logic [11:0] REG_DEC_PACKETS = 12'h104;
  localparam logic [11:0] REG_ENC_DROPPED = 12'h108;
  localparam logic [11:0] REG_DEC_DROPPED = 12'h10c;
  localparam logic [11:0] REG_EXC_COUNT0 = 12'h140;

  localparam logic [31:0] BLOCK_ID = 32'h5aef_0100;
  localparam int IRQ_EXCEPTION = 1;
  localparam int IRQ_SWITCH_DONE = 2;
  localparam int IRQ_SWITCH_FAILED = 4;
  localparam int IRQ_LOAD_DONE = 8;
  localparam int IRQ_DROPPED = 16;
  localparam int PART_ALL = 7;

  localparam int PORT_FAB_IN = 0;
  localparam int PORT_CRY_OUT = 1;
  localparam int PORT_CRY_IN = 2;
  localparam int PORT_FAB_OUT = 3;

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

  // The bench is the only slave on its bus, so HREADY follows the slave.
  assign ahb_hready = ahb_hreadyout;

  saki_efe dut (.*);

  // BENCH COMPONENTS
  saki_stream_source u_fab_in (
    .clk    (fab_clk),
    .tready (fab_in_tready),
    .tvalid (fab_in_tvalid),
    .tdata  (fab_in_tdata),
    .tkeep  (fab_in_tkeep),
    .tsop   (fab_in_tsop),
    .tlast  (fab_in_tlast),
    .tsa    (fab_in_tsa),
    .tlen   (fab_in_tlen)
  );

  saki_stream_source u_cry_in (
    .clk    (cry_clk),
    .tready (cry_in_tready),
    .tvalid (cry_in_tvalid),
    .tdata  (cry_in_tdata),
    .tkeep  (cry_in_tkeep),
    .tsop   (cry_in_tsop),
    .tlast  (cry_in_tlast),
    .tsa    (cry_in_tsa),
    .tlen   (cry_in_tlen)
  );

  saki_stream_sink u_cry_out (
    .clk    (cry_clk),
    .tready (cry_out_tready)
  );

  saki_stream_sink u_fab_out (
    .clk    (fab_clk),
    .tready (fab_out_tready)
  );

  saki_ahb_master u_ahb (
    .clk       (clk_fab),
    .hsel      (ahb_hsel),
    .hwrite    (ahb_hwrite),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  saki_scoreboard u_sb (.*);

  // CLOCKS
  // pll_a stays at 0 on a 200G part, which has the core PLL off.
  real period_a = 1.0;
  real period_b = 1.6;
  real period_fab = 2.5;
  real period_scan = 10.0;
  bit  pll_a_fitted = 1;

  initial begin
    pll_a = 0;
    pll_b = 0;
    clk_fab = 0;
    clk_scan = 0;
  end

  initial begin
    #0.137;
    forever begin
      #(period_a / 2.0);
      pll_a = pll_a_fitted ? ~pll_a : 1'b0;
    end
  end

  initial begin
    #0.311;
    forever begin
      #(period_b / 2.0);
      pll_b = ~pll_b;
    end
  end

  initial begin
    #0.733;
    forever begin
      #(period_fab / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  initial begin
    #1.9;
    forever begin
      #(period_scan / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // TEST STATE
  string        part;
  int unsigned  seed;
  stimulus      rng;
  sa_setup      sas[256];
  int           sa_list[$];
  int           slow_percent[2];
  int           errors = 0;
  bit           traffic_on = 0;

  initial begin
    if (!$value$plusargs("part=%s", part))
      part = "400g";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 64'd1000003 + 64'(part[0]));
    pll_a_fitted = part != "200g";
    sa_list = {};
    slow_percent[0] = 0;
    slow_percent[1] = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_fab_n = 0;
  end

  function void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR: [mode_switch %s] %0t: %s", part, $realtime, message);
  endfunction

  // WATCHDOG
  initial begin
    #200_000.0;
    $display("ERROR: [mode_switch %s] watchdog expired at %0t", part, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // PHASE MONITORS
  bit phases_on = 0;

  saki_phase_monitor u_fab_phase (
    .clock  (fab_clk),
    .enable (phases_on)
  );

  saki_phase_monitor u_cry_phase (
    .clock  (cry_clk),
    .enable (phases_on)
  );

  initial begin
    u_fab_phase.name = "fab_clk";
    u_cry_phase.name = "cry_clk";
  end

  // REGISTER ACCESS
  task automatic bus_transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                              output logic [31:0] rdata);
    int ticket;
    ticket = u_ahb.post(write, address, size, data);
    while (u_ahb.completed < ticket)
      @(posedge clk_fab);
    rdata = u_ahb.read_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(1, address, 3'd2, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bus_transfer(0, address, 3'd2, 32'h0, data);
  endtask

  // Pipelined writes to consecutive registers, as one burst.
  task automatic reg_burst(logic [11:0] address, logic [31:0] words[$]);
    int ticket;
    foreach (words[i])
      ticket = u_ahb.post(1, address + 12'(4*i), 3'd2, words[i], i < words.size() - 1, i > 0);
    while (u_ahb.completed < ticket)
      @(posedge clk_fab);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data,
                     expected, mask));
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: register 0x%03x still 0x%08x after %0d reads", what, address, data, limit));
  endtask

  // POWER-ON AND MODES
  // Power-on asserts both resets. The phase check rests until they are released, because the mux
  // may leave a random start state at any point of a phase.
  task automatic power_on();
    phases_on = 0;
    rst_core_n = 0;
    rst_fab_n = 0;
    #40.0;
    rst_core_n = 1;
    rst_fab_n = 1;
    u_sb.active = 1;
    phases_on = 1;
    repeat (4)
      @(posedge clk_fab);
    reg_expect(REG_ID, BLOCK_ID, '1, "ID after power-on");
    reg_expect(REG_MODE_STATUS, 0, 32'h7, "low mode after power-on");
  endtask

  // Average fab_clk period over 16 cycles, in ns.
  task automatic measure_core_period(output real period);
    realtime start;
    @(posedge fab_clk);
    start = $realtime;
    repeat (16)
      @(posedge fab_clk);
    period = ($realtime - start) / 16.0;
  endtask

  task automatic check_period(bit high, string what);
    real period;
    real expected;
    measure_core_period(period);
    expected = high ? period_a : period_b;
    if (period < expected * 0.99 || period > expected * 1.01)
      fail($sformatf("%s: core clock period %0.3f ns, expected %0.3f ns", what, period, expected));
  endtask

  // Waits for the end of a switch and returns MODE_STATUS.
  task automatic wait_switch(output logic [31:0] status, input string what);
    poll(REG_MODE_STATUS, 32'h2, 32'h0, 400, what);
    reg_read(REG_MODE_STATUS, status);
  endtask

  task automatic switch_and_check(bit high, int fab_reset_delay, string what);
    logic [31:0] status;
    reg_write(REG_IRQ_STATUS, IRQ_SWITCH_DONE | IRQ_SWITCH_FAILED);
    reg_write(REG_MODE, 32'(high));
    if (fab_reset_delay >= 0) begin
      repeat (fab_reset_delay)
        @(negedge clk_fab);
      fab_reset_pulse(4);
      // Transfers before e2 are not taken, so the polling starts well after release.
      repeat (8)
        @(posedge clk_fab);
    end
    wait_switch(status, what);
    if (status[0] != high || status[2])
      fail($sformatf("%s: MODE_STATUS 0x%08x after the switch", what, status));
    if (fab_reset_delay < 0)
      reg_expect(REG_IRQ_STATUS, IRQ_SWITCH_DONE, IRQ_SWITCH_DONE | IRQ_SWITCH_FAILED, what);
    check_period(high, what);
  endtask

  task automatic fab_reset_pulse(int cycles);
    @(negedge clk_fab);
    rst_fab_n = 0;
    repeat (cycles)
      @(negedge clk_fab);
    rst_fab_n = 1;
  endtask

  // SA LOADS
  task automatic wait_load_idle();
    poll(REG_SA_STATUS, 32'h1, 32'h0, 200, "SA_STATUS.BUSY");
  endtask

  task automatic stage_sa(sa_setup sa);
    logic [31:0] words[$];
    reg_write(REG_SA_INDEX, 32'(sa.index));
    words = {};
    for (int i = 0; i < 12; i++)
      words.push_back(sa.entry[32*i +: 32]);
    reg_burst(REG_SA_TMPL0, words);
    words = {};
    for (int i = 0; i < 4; i++)
      words.push_back(sa.context_entry[32*i +: 32]);
    reg_burst(REG_SA_CTX0, words);
    reg_write(REG_SA_SEQ_LO, sa.sequence_number[31:0]);
    reg_write(REG_SA_SEQ_HI, sa.sequence_number[63:32]);
  endtask

  task automatic request_load(sa_setup sa, int parts);
    reg_write(REG_SA_CMD, 32'(parts));
    u_sb.load_requested(sa.index, parts, sa.entry, sa.context_entry, sa.sequence_number);
  endtask

  task automatic finish_load();
    wait_load_idle();
    u_sb.load_finished();
  endtask

  task automatic load_sa(sa_setup sa, int parts = PART_ALL);
    wait_load_idle();
    stage_sa(sa);
    request_load(sa, parts);
    finish_load();
    sas[sa.index] = sa;
  endtask

  task automatic load_standard_sas();
    int indices[8] = '{0, 5, 77, 127, 128, 200, 254, 255};
    sa_list = {};
    for (int i = 0; i < 8; i++) begin
      sa_setup sa;
      sa = rng.make_sa(indices[i], i[1], i[0]);
      load_sa(sa);
      sa_list.push_back(indices[i]);
    end
  endtask

  // STIMULUS
  function automatic int pick_sa();
    return sa_list[rng.below(sa_list.size())];
  endfunction

  function automatic int pick_version(int length);
    return length >= 40 && rng.chance(50) ? 6 : 4;
  endfunction

  // Requests are turned into segments by one process, so that this work is compiled once.
  class traffic_request;
    int direction;
    int sa;
    byte_q_t bytes;
    int declared;
    int count;
    int gap;
    bit stray;
  endclass

  traffic_request requests[$];

  function automatic void send(int direction, int sa, byte_q_t bytes, int declared, int count, int gap, bit stray);
    traffic_request request;
    request = new();
    request.direction = direction;
    request.sa = sa;
    request.bytes = bytes;
    request.declared = declared < 0 ? bytes.size() : declared;
    request.count = count < 0 ? stimulus::segments_for(request.declared) : count;
    request.gap = gap;
    request.stray = stray;
    requests.push_back(request);
  endfunction

  function automatic void send_encap(int sa, byte_q_t inner, int declared = -1, int count = -1, int gap = 0);
    send(0, sa, inner, declared, count, gap, 0);
  endfunction

  function automatic byte_q_t esp_packet(int sa, byte_q_t inner, int pad = -1);
    byte_q_t esp;
    int unused;
    encapsulate(inner, stimulus::peer_entry(sas[sa]), sas[sa].peer_sequence, 0, pad, esp, unused);
    sas[sa].peer_sequence++;
    return esp;
  endfunction

  function automatic void send_esp(int sa, byte_q_t esp, int declared = -1, int count = -1, int gap = 0);
    send(1, sa, esp, declared, count, gap, 0);
  endfunction

  function automatic void send_decap(int sa, byte_q_t inner, int pad = -1, int gap = 0);
    send_esp(sa, esp_packet(sa, inner, pad), -1, -1, gap);
  endfunction

  always @(posedge fab_clk or negedge fab_clk) begin
    while (requests.size() > 0) begin
      traffic_request request;
      segment_q_t segments;
      request = requests.pop_front();
      rng.input_segments(request.bytes, request.declared, 8'(request.sa), request.count, segments);
      if (request.stray) begin
        segments[0].sop = 0;
        segments[0].last = rng.chance(50);
      end
      foreach (segments[i]) begin
        int idle;
        idle = i == 0 ? request.gap : 0;
        if (i > 0 && slow_percent[request.direction] > 0 && rng.chance(slow_percent[request.direction]))
          idle = rng.between(1, 4);
        if (request.direction == 0)
          u_fab_in.push(segments[i], idle);
        else
          u_cry_in.push(segments[i], idle);
      end
    end
  end

  function automatic int pick_length();
    int draw;
    draw = rng.below(100);
    if (draw < 8)
      return rng.between(20, 63);
    if (draw < 45)
      return rng.between(64, 256);
    if (draw < 75)
      return rng.between(257, 1000);
    if (draw < 96)
      return rng.between(1001, 1499);
    if (draw < 99)
      return 1500;
    return rng.between(1501, 9000);
  endfunction

  // Random traffic in one or both directions, with runs of one SA and occasional gaps.
  function automatic void random_traffic(int encap_count, int decap_count, int gap_percent = 3);
    int sa;
    sa = pick_sa();
    for (int i = 0; i < encap_count; i++) begin
      int length;
      if (rng.chance(60))
        sa = pick_sa();
      length = pick_length();
      send_encap(sa, rng.make_inner(pick_version(length), length), -1, -1,
                 rng.chance(gap_percent) ? rng.between(1, 40) : 0);
    end
    for (int i = 0; i < decap_count; i++) begin
      int length;
      if (rng.chance(60))
        sa = pick_sa();
      length = pick_length();
      send_decap(sa, rng.make_inner(pick_version(length), length), -1,
                 rng.chance(gap_percent) ? rng.between(1, 40) : 0);
    end
  endfunction

  // Keeps a few packets queued in both directions until traffic_on falls.
  initial begin
    forever begin
      @(posedge clk_fab);
      if (traffic_on && requests.size() == 0) begin
        if (u_fab_in.queued() < 40)
          random_traffic(4, 0, 10);
        if (u_cry_in.queued() < 40)
          random_traffic(0, 4, 10);
      end
    end
  end

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    repeat (cycles)
      @(posedge fab_clk);
  endtask

  // WAITING
  task automatic wait_quiet(string what, int limit = 40000);
    int calm;
    calm = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge fab_clk);
      if (requests.size() == 0 && u_fab_in.idle() && u_cry_in.idle() && u_sb.quiet())
        calm++;
      else
        calm = 0;
      if (calm >= 16)
        return;
    end
    fail($sformatf("%s: traffic did not drain in %0d cycles (encap %0d and decap %0d packets outstanding, %0d and %0d segments queued)",
                   what, limit, u_sb.outstanding(0), u_sb.outstanding(1), u_fab_in.queued(), u_cry_in.queued()));
  endtask

  // COUNTERS
  task automatic snapshot();
    reg_write(REG_STAT_CTRL, 1);
    poll(REG_STAT_STATUS, 1, 0, 100, "STAT_STATUS.BUSY");
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    snapshot();
    for (int d = 0; d < 2; d++) begin
      longint closings;
      closings = u_sb.closings[d];
      reg_read(d == 0 ? REG_ENC_PACKETS : REG_DEC_PACKETS, value);
      if (value != 32'(u_sb.packets_sent[d]) && value != 32'(u_sb.packets_sent[d] + closings))
        fail($sformatf("%s: %s packets counter %0d, expected %0d", what, d == 0 ? "ENC" : "DEC", value,
                       u_sb.packets_sent[d]));
      reg_read(d == 0 ? REG_ENC_DROPPED : REG_DEC_DROPPED, value);
      if (value != 32'(u_sb.dropped(d)))
        fail($sformatf("%s: %s dropped counter %0d, expected %0d", what, d == 0 ? "ENC" : "DEC", value,
                       u_sb.dropped(d)));
    end
    for (int c = 1; c <= 10; c++) begin
      reg_read(REG_EXC_COUNT0 + 12'(4*c), value);
      if (c == EXC_ABORTED) begin
        if (value != 32'(u_sb.exception_count[c]) &&
            value != 32'(u_sb.exception_count[c] + u_sb.closings[0] + u_sb.closings[1]))
          fail($sformatf("%s: EXC_COUNT[%0d] %0d, expected %0d", what, c, value, u_sb.exception_count[c]));
      end else if (value != 32'(u_sb.exception_count[c])) begin
        fail($sformatf("%s: EXC_COUNT[%0d] %0d, expected %0d", what, c, value, u_sb.exception_count[c]));
      end
    end
  endtask

  // 400G PART
  task automatic test_400g();
    power_on();
    load_standard_sas();
    switch_and_check(1, -1, "switch to high with the ports quiet");
    run_traffic(2000);
    switch_and_check(0, -1, "high to low under traffic");
    run_traffic(1500);
    switch_and_check(1, -1, "low to high under traffic");
    run_traffic(1500);

    // Fab reset at several steps of a switch, each way.
    for (int k = 0; k < 6; k++) begin
      int delays[6] = '{0, 2, 6, 15, 30, 60};
      switch_and_check(k % 2 == 0 ? 0 : 1, delays[k], $sformatf("switch with a fab reset %0d cycles in", delays[k]));
      run_traffic(800);
    end

    // Fab reset alone in high mode does not move the clock.
    fab_reset_pulse(6);
    run_traffic(500);
    reg_expect(REG_MODE_STATUS, 1, 32'h7, "high mode kept over a fab reset");
    check_period(1, "high mode kept over a fab reset");

    traffic_on = 0;
    wait_quiet("400G traffic", 60000);
    check_counters("400G part");
  endtask

  // 200G PART
  task automatic failed_switch(int fab_reset_delay, string what);
    logic [31:0] status;
    reg_write(REG_IRQ_STATUS, 32'h1f);
    reg_write(REG_MODE, 1);
    if (fab_reset_delay >= 0) begin
      repeat (fab_reset_delay)
        @(negedge clk_fab);
      fab_reset_pulse(4);
      // Transfers before e2 are not taken, so the polling starts well after release.
      repeat (8)
        @(posedge clk_fab);
    end
    wait_switch(status, what);
    if (status[2:0] != 3'b100)
      fail($sformatf("%s: MODE_STATUS 0x%08x, expected low mode with FAILED", what, status));
    if (fab_reset_delay < 0)
      reg_expect(REG_IRQ_STATUS, IRQ_SWITCH_FAILED, IRQ_SWITCH_DONE | IRQ_SWITCH_FAILED, what);
    check_period(0, what);
  endtask

  task automatic test_200g();
    power_on();
    load_standard_sas();
    run_traffic(1500);
    failed_switch(-1, "request for high mode without pll_a");
    run_traffic(1500);
    fab_reset_pulse(6);
    run_traffic(800);
    reg_expect(REG_MODE_STATUS, 0, 32'h3, "low mode kept over a fab reset");
    check_period(0, "low mode kept over a fab reset");
    traffic_on = 0;
    wait_quiet("200G traffic", 60000);
    check_counters("200G part");

    // Again from power-on, with a fab reset inside the failing switch.
    power_on();
    load_standard_sas();
    run_traffic(1000);
    failed_switch(20, "request for high mode with a fab reset inside");
    run_traffic(1000);
    traffic_on = 0;
    wait_quiet("200G traffic after the second power-on", 60000);
  endtask

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.01;
    if (part == "200g")
      test_200g();
    else
      test_400g();
    errors += u_sb.errors + u_ahb.errors + u_fab_phase.violations + u_cry_phase.violations;
    $display("[mode_switch %s] %0d encap and %0d decap packets checked, shortest clk_core phase %0.1f ps, %0d errors",
             part, u_sb.matched[0], u_sb.matched[1], u_fab_phase.shortest * 1000.0, errors);
    if (errors == 0 && u_sb.matched[0] > 0 && u_sb.matched[1] > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
