  // IDLE GATE TIMING
  // Per direction, the quiet edges since the last tvalid on its input or output port, and the
  // last quiet edge at which its ingress tready was still high.
  localparam int IDLE_CYCLES = 32;
  localparam int IDLE_CLOSE_LIMIT = 40;       // detection and enable registers add a few cycles

  int idle_count[2];
  int idle_last_ready[2];

  always @(posedge fab_clk) begin
    if (!rst_core_n || fab_in_tvalid || cry_out_tvalid) begin
      idle_count[0] <= 0;
      idle_last_ready[0] <= 0;
    end else begin
      idle_count[0] <= idle_count[0] + 1;
      if (fab_in_tready)
        idle_last_ready[0] <= idle_count[0] + 1;
    end
    if (!rst_core_n || cry_in_tvalid || fab_out_tvalid) begin
      idle_count[1] <= 0;
      idle_last_ready[1] <= 0;
    end else begin
      idle_count[1] <= idle_count[1] + 1;
      if (cry_in_tready)
        idle_last_ready[1] <= idle_count[1] + 1;
    end
  end

  // Both directions must have been quiet for IDLE_CYCLES, with no SA load, CTRL or mode
  // change pending, for the result to mean anything.
  task automatic check_idle_close(string what);
    for (int i = 0; i < 400 && (idle_count[0] < 2 * IDLE_CLOSE_LIMIT || idle_count[1] < 2 * IDLE_CLOSE_LIMIT); i++)
      @(posedge fab_clk);
    for (int d = 0; d < 2; d++) begin
      if (idle_count[d] < 2 * IDLE_CLOSE_LIMIT)
        fail($sformatf("%s: %s direction never quiet", what, d == 0 ? "encap" : "decap"));
      else if (idle_last_ready[d] < IDLE_CYCLES || idle_last_ready[d] >= IDLE_CLOSE_LIMIT)
        fail($sformatf("%s: %s ingress tready last high %0d cycles after the direction went quiet (gate closes after %0d, bound %0d)",
                       what, d == 0 ? "encap" : "decap", idle_last_ready[d], IDLE_CYCLES, IDLE_CLOSE_LIMIT));
    end
  endtask

  // FORWARDED CLOCKS
  int fab_clk_rises = 0;
  int cry_clk_rises = 0;

  always @(posedge fab_clk)
    fab_clk_rises <= fab_clk_rises + 1;

  always @(posedge cry_clk)
    cry_clk_rises <= cry_clk_rises + 1;

  // Both forwarded clocks must start within limit_ns and then run at the expected period.
  task automatic check_forwarded_clocks(real expected, real limit_ns, string what);
    int fab_start;
    int cry_start;
    realtime fab_time;
    realtime cry_time;
    realtime waited;
    fab_start = fab_clk_rises;
    cry_start = cry_clk_rises;
    waited = 0.0;
    while ((fab_clk_rises < fab_start + 4 || cry_clk_rises < cry_start + 4) && waited < limit_ns) begin
      #1.0;
      waited += 1.0;
    end
    if (fab_clk_rises < fab_start + 4 || cry_clk_rises < cry_start + 4) begin
      fail($sformatf("%s: fab_clk rose %0d and cry_clk %0d times in %0.0f ns", what, fab_clk_rises - fab_start,
                     cry_clk_rises - cry_start, limit_ns));
      return;
    end
    @(posedge fab_clk);
    fab_time = $realtime;
    repeat (16)
      @(posedge fab_clk);
    fab_time = ($realtime - fab_time) / 16.0;
    @(posedge cry_clk);
    cry_time = $realtime;
    repeat (16)
      @(posedge cry_clk);
    cry_time = ($realtime - cry_time) / 16.0;
    if (fab_time < expected * 0.99 || fab_time > expected * 1.01 || cry_time < expected * 0.99 ||
        cry_time > expected * 1.01)
      fail($sformatf("%s: fab_clk period %0.3f ns, cry_clk %0.3f ns, expected %0.3f", what, fab_time, cry_time,
                     expected));
  endtask

  // SWITCH AGAINST PACKETS IN FLIGHT
  // The core clock stops low while the mux changes its select. Every packet taken before the
  // close must have left by then.
  bit      switch_watch = 0;
  bit      switch_stop_seen;
  realtime switch_last_rise;

  always @(posedge fab_clk) begin
    if (switch_watch && !switch_stop_seen && switch_last_rise > 0.0 &&
        $realtime - switch_last_rise > 1.5 * period_b) begin
      switch_stop_seen = 1;
      if (!u_sb.quiet())
        fail($sformatf("core clock stopped for a switch with %0d encap and %0d decap packets still inside",
                       u_sb.outstanding(0), u_sb.outstanding(1)));
    end
    switch_last_rise = $realtime;
  end

  task automatic switch_under_decap_traffic(bit high);
    pll_a_running = 1;
    slow_percent[1] = 50;
    for (int n = 0; n < 8; n++)
      send_decap(pick_sa(), rng.make_inner(4, rng.between(600, 1500)));
    wait_segment(PORT_CRY_IN, 6, "switch under decap traffic");
    switch_stop_seen = 0;
    switch_last_rise = 0.0;
    switch_watch = 1;
    reg_write(REG_MODE, 32'(high));
    poll(REG_MODE_STATUS, 32'h3, 32'(high), 2000, "switch under decap traffic");
    switch_watch = 0;
    if (!switch_stop_seen)
      fail("switch under decap traffic: the core clock never stopped");
    reg_write(REG_IRQ_STATUS, IRQ_SWITCH_DONE);
    slow_percent[1] = 0;
    wait_quiet("switch under decap traffic");
  endtask

  // SCAN
  // Without either PLL, scan_mode alone must put clk_scan on the forwarded clocks. The
  // specification gives no time for the takeover, so the bench allows 40 scan periods.
  localparam int SCAN_TAKEOVER_PERIODS = 40;
  // Longer than the longest chain of the stitched netlist (about 16,400 flops in 16 chains).
  localparam int SCAN_FLUSH_CYCLES = 1300;

  task automatic check_scan_clock();
    pll_a_running = 0;
    pll_b_running = 0;
    repeat (8)
      @(negedge clk_fab);
    scan_mode = 1;
    check_forwarded_clocks(period_scan, SCAN_TAKEOVER_PERIODS * period_scan, "scan_mode with both PLLs stopped");
    pll_a_running = 1;
    pll_b_running = 1;
    repeat (8)
      @(negedge clk_fab);
    scan_mode = 0;
    check_forwarded_clocks(period_b, SCAN_TAKEOVER_PERIODS * period_scan, "scan_mode cleared with pll_b running");
    random_traffic(4, 4, 0);
    wait_quiet("traffic after scan_mode");
  endtask

  // Each scan_out bit must follow its scan_in bit once a constant has been shifted through the
  // chain. Chains may invert, so two constants are compared with each other. Shifting
  // scrambles every register of a netlist, so this ends the run.
  task automatic check_scan_chains();
    logic [15:0] after_zeros;
    logic [15:0] after_ones;
    u_sb.active = 0;
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    repeat (SCAN_FLUSH_CYCLES)
      @(negedge clk_scan);
    after_zeros = scan_out;
    scan_in = '1;
    repeat (SCAN_FLUSH_CYCLES)
      @(negedge clk_scan);
    after_ones = scan_out;
    if ((after_zeros ^ after_ones) !== 16'hffff)
      fail($sformatf("scan_out reads %h after zeros and %h after ones on scan_in", after_zeros, after_ones));
    scan_en = 0;
    scan_in = '0;
  endtask

  // COUNTERS OVER SHORT CORE RESETS
  // rst_core_n is sampled low by exactly one core edge while early exceptions leave back to
  // back and stray segments are dropped on both ingress ports. A packet sent in the last cycle before the reset acts
  // must not show in the counters after it. The scoreboard can't follow such a short reset, so
  // this ends the run.
  task automatic check_counters_after_short_reset();
    logic [31:0] value;
    u_sb.active = 0;
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < 40; n++) begin
        byte_q_t esp;
        esp = valid_esp(sa_list[n % 4], 4, 64);
        esp[sas[sa_list[n % 4]].ipv6 ? 40 + (sas[sa_list[n % 4]].natt ? 8 : 0) : 20 + (sas[sa_list[n % 4]].natt ? 8 : 0)] ^= 8'h01;
        send_esp(sa_list[n % 4], esp);
        send_stray(0);
      end
      repeat (20 + k)
        @(posedge fab_clk);
      @(negedge fab_clk);
      rst_core_n = 0;
      @(negedge fab_clk);
      rst_core_n = 1;
      // Senders stop after f1, the last edge that still takes a transfer.
      @(negedge fab_clk);
      u_fab_in.flush();
      u_cry_in.flush();
      repeat (40)
        @(posedge fab_clk);
      snapshot();
      for (int c = 0; c < 14; c++) begin
        logic [11:0] address;
        address = c < 4 ? REG_ENC_PACKETS + 12'(4 * c) : REG_EXC_COUNT0 + 12'(4 * (c - 3));
        reg_read(address, value);
        if (value != 0)
          fail($sformatf("short core reset %0d: counter at 0x%03x reads %0d", k, address, value));
      end
    end
  endtask

  // EXCEPTION CODES UNDER BACKPRESSURE
  // Last segments with a code wait for tready while the next packet queues behind them.
  task automatic exceptions_under_backpressure();
    byte_q_t esp;
    u_sb.check_latency[0] = 0;
    u_sb.check_latency[1] = 0;
    u_cry_out.configure(35, 64'h0bad_5eed);
    u_fab_out.configure(35, 64'h5eed_0bad);
    for (int n = 0; n < 48; n++) begin
      int sa;
      sa = sa_list[n % 8];
      case (n % 6)
        0: begin
          esp = valid_esp(sa, 4, rng.between(64, 200), 5);
          esp[esp.size() - 19] = 8'd9;
          decap_case(sa, esp, EXC_PAD);
        end
        1: begin
          esp = valid_esp(sa, 6, rng.between(64, 200));
          esp[esp.size() - 17] = 8'd59;
          decap_case(sa, esp, EXC_NEXT_HEADER);
        end
        2: begin
          esp = valid_esp(sa, 4, rng.between(64, 200), 2);
          esp[esp.size() - 18] = 8'd1;
          decap_case(sa, esp, EXC_TRAILER_LENGTH);
        end
        default:
          send_decap(sa, rng.make_inner(4, rng.between(20, 200)));
      endcase
      if (n % 2 == 0)
        encap_case(sa, rng.make_inner(5, rng.between(20, 200)), EXC_INNER_VERSION);
      else
        send_encap(sa, rng.make_inner(4, rng.between(20, 200)));
    end
    wait_quiet("exceptions under backpressure", 100000);
    u_cry_out.configure(100, 1);
    u_fab_out.configure(100, 1);
  endtask
