  // HOLDBACK UNDER FAB_OUT BACKPRESSURE
  // The holdback takes 64 segments of fab_out backpressure, so cry_in must go on taking a long
  // packet for at least that many segments while fab_out is stalled.
  localparam int HOLDBACK_SEGMENTS = 64;

  task automatic holdback_stall(int sa, int length, int count, int stall_cycles, string what);
    int taken;
    u_fab_out.stall(stall_cycles);
    for (int n = 0; n < count; n++)
      send_decap(sa, rng.make_inner(n % 2 == 0 ? 4 : 6, length));
    taken = 0;
    repeat (stall_cycles) begin
      @(posedge cry_clk);
      if (cry_in_tvalid && cry_in_tready)
        taken++;
    end
    if (taken < HOLDBACK_SEGMENTS)
      fail($sformatf("%s: cry_in took %0d segments while fab_out was stalled for %0d cycles, expected at least %0d",
                     what, taken, stall_cycles, HOLDBACK_SEGMENTS));
    wait_quiet(what);
  endtask

  // STRAY SEGMENTS AND IDLE
  // A stray segment is dropped without opening a packet, but its tvalid still counts as
  // traffic, so the 32 idle cycles start after the last one.
  localparam int STRAY_BURST = 48;

  task automatic stray_burst(string what);
    for (int n = 0; n < STRAY_BURST; n++) begin
      send_stray(0);
      send_stray(1);
    end
    wait_quiet(what);
    check_idle_close(what);
  endtask

  // PADS PAST 255 BYTES
  // A gap of 256 bytes or more before the pad length byte can never equal the 8-bit pad length,
  // so each of these packets must end with TRAILER_LENGTH. Their pad bytes count up modulo 256
  // and the low byte of the gap equals the pad length, so a check on 8 bits alone passes them.
  task automatic long_pad_cases();
    int pads[5] = '{256, 257, 300, 510, 700};
    byte_q_t esp;
    for (int f = 0; f < 4; f++) begin
      int sa;
      sa = sa_list[f];
      foreach (pads[p])
        decap_case(sa, valid_esp(sa, p % 2 == 0 ? 4 : 6, p == 3 ? 1040 : rng.between(40, 300), pads[p]),
                   EXC_TRAILER_LENGTH);
      esp = valid_esp(sa, 4, 120, 260);
      esp[esp.size() - 17] = 8'd41;
      decap_case(sa, esp, EXC_TRAILER_LENGTH);
      decap_case(sa, valid_esp(sa, 6, 1040, 255), EXC_NONE);
    end
    wait_quiet("pads past 255 bytes");
  endtask

  // IDLE CLOSE AFTER A CORE RESET
  // Both directions leave a core reset empty and quiet, and the idle rule is the same for both,
  // so their ingress tready must fall at the same core edge.
  task automatic idle_after_reset(string what);
    wait_quiet(what);
    core_reset(10);
    check_idle_close(what);
    if (idle_last_ready[0] != idle_last_ready[1])
      fail($sformatf("%s: encap tready last high %0d and decap tready %0d cycles after release",
                     what, idle_last_ready[0], idle_last_ready[1]));
  endtask

  // SA LOAD WITH ONE DIRECTION ASLEEP
  // Encap has been quiet for more than 32 cycles, so each load wakes it. The decap stream of
  // 4-segment packets needs no other stall, and the one hold cycle may cost it one cycle at most.
  bit load_watch = 0;
  int load_stalls;
  int load_gaps;

  always @(posedge cry_clk) begin
    if (load_watch) begin
      if (cry_in_tvalid && !cry_in_tready)
        load_stalls <= load_stalls + 1;
      if (!cry_in_tvalid)
        load_gaps <= load_gaps + 1;
    end
  end

  task automatic load_beside_stream(sa_setup sa, int delay, string what);
    wait_quiet(what);
    repeat (60)
      @(posedge fab_clk);
    for (int n = 0; n < 30; n++)
      send_decap(sa_list[4], rng.make_inner(4, 200));
    repeat (20 + delay)
      @(negedge fab_clk);
    load_stalls = 0;
    load_gaps = 0;
    load_watch = 1;
    request_load(sa, 3);
    finish_load();
    load_watch = 0;
    if (load_gaps > 0)
      fail($sformatf("%s: the decap stream ran dry during the load", what));
    else if (load_stalls > 1)
      fail($sformatf("%s: cry_in_tready low for %0d cycles during one SA load with encap asleep", what, load_stalls));
  endtask

  task automatic test_decap_holdback();
    sa_setup sa;
    setup(1);

    // Fill and drain
    u_sb.check_latency[1] = 0;
    for (int f = 0; f < 4; f++)
      holdback_stall(sa_list[f], 9000, 1, 100, $sformatf("9,000 bytes behind a stall, outer format %0d", f));
    holdback_stall(sa_list[4], 1500, 4, 120, "four 1,500-byte packets behind a stall");
    u_sb.check_latency[1] = 1;

    // Idle after strays
    stray_burst("idle after stray segments");
    send_encap(sa_list[5], rng.make_inner(4, 300));
    send_decap(sa_list[5], rng.make_inner(4, 300));
    wait_quiet("packets after stray segments");
    check_counters("decap holdback");

    // Pads past 255 bytes
    long_pad_cases();
    check_counters("pads past 255 bytes");

    // Idle close after a core reset
    idle_after_reset("idle close after a core reset");

    // SA loads beside a decap stream
    sa = rng.make_sa(9, 1, 1);
    wait_load_idle();
    stage_sa(sa);
    for (int delay = 0; delay < 12; delay++)
      load_beside_stream(sa, delay, $sformatf("SA load %0d cycles into a decap stream", delay));
    sas[sa.index] = sa;
    wait_quiet("SA loads beside a decap stream");
    check_counters("SA loads beside a decap stream");
  endtask
