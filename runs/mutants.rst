Mutants
=======

``signoff run signoff/saki_efe.toml -j 6 --only mutants,coverage`` on 2ee26f5 (the bench of
05bca63) caught 22 of the 30 mutants drawn over all modules (at least 26 are needed) and passed
the draw over control logic with three survivors. Coverage passed (lines and branches over 90%).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What a test must show
   * - 0
     - ``seq_pipe.sv:74``, core reset no longer clears a packet in the sequence read stage
     - whether a packet dropped by a core reset used a number, where the specification fixes it
   * - 7
     - ``ahb_regs.sv:267``, ``STAT_STATUS`` decode bit inverted
     - ``STAT_STATUS.BUSY`` reads 1 right after a snapshot request, ``STAT_CTRL`` reads 0
   * - 10
     - ``idle_ctrl.sv:86``, decap idle counter bit stuck at 1
     - an idle direction keeps its input ``tready`` for 32 cycles before its gate closes
   * - 13
     - ``rst_sync.sv:13``, core power-on synchronizer never reset
     - a power-on in mid-packet sends no closing segment
   * - 14
     - ``sa_store.sv:156``, context write not cancelled by a core reset in the commit cycle
     - the load repeats with the same data after release, so the ports may not show it
   * - 16
     - ``clk_scan_mux.sv:57``, scan mux time-out condition inverted
     - with both PLLs stopped, ``scan_mode`` gives ``clk_scan`` at ``fab_clk``
   * - 18
     - ``decap_path.sv:259``, ``busy_o`` reset condition inverted
     - a drain or idle close with decap packets still inside the path
   * - 22
     - ``scan_out_gate.sv:12``, chain input of ``scan_out[7]`` stuck at 1
     - ``scan_out`` follows ``scan_in`` in shift mode
   * - 92 (control)
     - ``idle_ctrl.sv:64``, decap busy stuck at 1 in the quiet term
     - the decap gate closes when idle
   * - 94 (control)
     - ``event_stats.sv:81``, core reset does not clear a pending increment
     - counters read 0 after a core reset with events up to the reset
   * - 111 (control)
     - ``trailer_strip.sv:458``, ``fab_out_texc`` loaded in every cycle
     - every output holds its value while ``tvalid`` is 1 and ``tready`` is 0
