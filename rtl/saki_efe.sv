// Saki-EFE IPsec ESP tunnel framing engine, one 400G port.
module saki_efe (
  // clocks
  input  logic         pll_a,
  input  logic         pll_b,
  input  logic         clk_fab,
  input  logic         clk_scan,
  // resets
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // forwarded core clock
  output logic         fab_clk,
  output logic         cry_clk,
  // fab_in
  input  logic         fab_in_tvalid,
  input  logic         fab_in_tsop,
  input  logic         fab_in_tlast,
  output logic         fab_in_tready,
  input  logic [511:0] fab_in_tdata,
  input  logic [63:0]  fab_in_tkeep,
  input  logic [7:0]   fab_in_tsa,
  input  logic [15:0]  fab_in_tlen,
  // fab_out
  output logic         fab_out_tvalid,
  output logic         fab_out_tsop,
  output logic         fab_out_tlast,
  input  logic         fab_out_tready,
  output logic [511:0] fab_out_tdata,
  output logic [63:0]  fab_out_tkeep,
  output logic [7:0]   fab_out_tsa,
  output logic [15:0]  fab_out_tlen,
  output logic [3:0]   fab_out_texc,
  // cry_out
  output logic         cry_out_tvalid,
  output logic         cry_out_tsop,
  output logic         cry_out_tlast,
  input  logic         cry_out_tready,
  output logic [511:0] cry_out_tdata,
  output logic [63:0]  cry_out_tkeep,
  output logic [7:0]   cry_out_tsa,
  output logic [15:0]  cry_out_tlen,
  output logic [3:0]   cry_out_texc,
  // cry_in
  input  logic         cry_in_tvalid,
  input  logic         cry_in_tsop,
  input  logic         cry_in_tlast,
  output logic         cry_in_tready,
  input  logic [511:0] cry_in_tdata,
  input  logic [63:0]  cry_in_tkeep,
  input  logic [7:0]   cry_in_tsa,
  input  logic [15:0]  cry_in_tlen,
  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq
);

  // CLOCKS
  logic clk_pll;        // core mux output
  logic clk_core;       // after the scan mux, always on
  logic clk_enc;        // encap root gate
  logic clk_dec;        // decap root gate
  logic clk_fab_tree;   // after the fab scan mux

  // RESETS
  logic por_n;          // both reset pins asserted, asynchronous
  logic core_por;
  logic core_rst;
  logic fab_por;
  logic fab_rst;

  // CONTROL
  logic         select_high;
  logic         high_active;
  logic         low_active;
  logic         enc_clk_en;
  logic         dec_clk_en;
  logic         enc_open;
  logic         dec_open;
  logic         ctrl_enc_en;
  logic         ctrl_dec_en;
  logic         drain;
  logic         drained;
  logic         mode_write;
  logic         mode_wdata;
  logic         mode_high;
  logic         mode_current;
  logic         mode_switching;
  logic         mode_failed;
  logic         switch_done;
  logic         switch_failed;

  // SA LOAD
  logic         load_req;
  logic         load_ack;
  logic [7:0]   load_sa;
  logic [2:0]   load_parts;
  logic [383:0] load_template;
  logic [127:0] load_context;
  logic [63:0]  load_sequence;
  logic         load_pending;
  logic         load_hold;
  logic         tmpl_rd_en;
  logic [7:0]   tmpl_rd_sa;
  logic [383:0] tmpl_rd_data;
  logic         seq_load_valid;
  logic [7:0]   seq_load_sa;
  logic [63:0]  seq_load_value;
  logic         ctx_rd_en;
  logic [7:0]   ctx_rd_sa;
  logic [127:0] ctx_rd_data;

  // EVENTS
  logic         snap_req;
  logic         snap_ack;
  logic [447:0] snapshot;
  logic         exc_pending;
  logic         exc_ack;
  logic         drop_pending;
  logic         drop_ack;

  // PATH STATUS AND HANDSHAKES
  logic         enc_busy;
  logic         enc_in_packet;
  logic         enc_pkt_done;
  logic [3:0]   enc_pkt_exc;
  logic         enc_drop_seg;
  logic         dec_busy;
  logic         dec_in_packet;
  logic         dec_pkt_done;
  logic [3:0]   dec_pkt_exc;
  logic         dec_drop_seg;
  logic         enc_in_tready;
  logic         enc_out_tvalid;
  logic         dec_in_tready;
  logic         dec_out_tvalid;

  // CORE CLOCK
  clk_mux_glitchfree u_core_clk_mux (
    .clk_low     (pll_b),
    .clk_high    (pll_a),
    .por_n       (por_n),
    .status_clk  (clk_fab_tree),
    .select_high (select_high),
    .clk_out     (clk_pll),
    .high_active (high_active),
    .low_active  (low_active)
  );

  clk_scan_mux u_core_scan_mux (
    .clk_func  (clk_pll),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .por_n     (por_n),
    .clk_out   (clk_core)
  );

  clk_gate u_enc_cg (
    .clk         (clk_core),
    .enable      (enc_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_enc)
  );

  clk_gate u_dec_cg (
    .clk         (clk_core),
    .enable      (dec_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_dec)
  );

  assign fab_clk = clk_core;
  assign cry_clk = clk_core;

  // FAB CLOCK
  clk_mux_static u_fab_scan_mux (
    .clk0    (clk_fab),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_fab_tree)
  );

  // RESETS
  assign por_n = rst_core_n | rst_fab_n;

  rst_sync u_core_por_sync (
    .clk       (clk_core),
    .por_n     (por_n),
    .request_n (1'b1),
    .rst       (core_por)
  );

  rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .por_n     (por_n),
    .request_n (rst_core_n),
    .rst       (core_rst)
  );

  rst_sync u_fab_por_sync (
    .clk       (clk_fab_tree),
    .por_n     (por_n),
    .request_n (1'b1),
    .rst       (fab_por)
  );

  rst_sync u_fab_rst_sync (
    .clk       (clk_fab_tree),
    .por_n     (por_n),
    .request_n (rst_fab_n),
    .rst       (fab_rst)
  );

  // ENCAP
  encap_path u_encap (
    .clk              (clk_enc),
    .rst              (core_rst),
    .por              (core_por),
    .open_i           (enc_open),
    .load_hold_i      (load_hold),
    .fab_in_tvalid    (fab_in_tvalid),
    .fab_in_tready    (enc_in_tready),
    .fab_in_tdata     (fab_in_tdata),
    .fab_in_tkeep     (fab_in_tkeep),
    .fab_in_tsop      (fab_in_tsop),
    .fab_in_tlast     (fab_in_tlast),
    .fab_in_tsa       (fab_in_tsa),
    .fab_in_tlen      (fab_in_tlen),
    .cry_out_tvalid   (enc_out_tvalid),
    .cry_out_tready   (cry_out_tready),
    .cry_out_tdata    (cry_out_tdata),
    .cry_out_tkeep    (cry_out_tkeep),
    .cry_out_tsop     (cry_out_tsop),
    .cry_out_tlast    (cry_out_tlast),
    .cry_out_tsa      (cry_out_tsa),
    .cry_out_tlen     (cry_out_tlen),
    .cry_out_texc     (cry_out_texc),
    .tmpl_rd_en_o     (tmpl_rd_en),
    .tmpl_rd_sa_o     (tmpl_rd_sa),
    .tmpl_rd_data_i   (tmpl_rd_data),
    .seq_load_valid_i (seq_load_valid),
    .seq_load_sa_i    (seq_load_sa),
    .seq_load_value_i (seq_load_value),
    .busy_o           (enc_busy),
    .in_packet_o      (enc_in_packet),
    .pkt_done_o       (enc_pkt_done),
    .pkt_exc_o        (enc_pkt_exc),
    .drop_seg_o       (enc_drop_seg)
  );

  // DECAP
  decap_path u_decap (
    .clk            (clk_dec),
    .rst            (core_rst),
    .por            (core_por),
    .open_i         (dec_open),
    .load_hold_i    (load_hold),
    .cry_in_tvalid  (cry_in_tvalid),
    .cry_in_tready  (dec_in_tready),
    .cry_in_tdata   (cry_in_tdata),
    .cry_in_tkeep   (cry_in_tkeep),
    .cry_in_tsop    (cry_in_tsop),
    .cry_in_tlast   (cry_in_tlast),
    .cry_in_tsa     (cry_in_tsa),
    .cry_in_tlen    (cry_in_tlen),
    .fab_out_tvalid (dec_out_tvalid),
    .fab_out_tready (fab_out_tready),
    .fab_out_tdata  (fab_out_tdata),
    .fab_out_tkeep  (fab_out_tkeep),
    .fab_out_tsop   (fab_out_tsop),
    .fab_out_tlast  (fab_out_tlast),
    .fab_out_tsa    (fab_out_tsa),
    .fab_out_tlen   (fab_out_tlen),
    .fab_out_texc   (fab_out_texc),
    .ctx_rd_en_o    (ctx_rd_en),
    .ctx_rd_sa_o    (ctx_rd_sa),
    .ctx_rd_data_i  (ctx_rd_data),
    .busy_o         (dec_busy),
    .in_packet_o    (dec_in_packet),
    .pkt_done_o     (dec_pkt_done),
    .pkt_exc_o      (dec_pkt_exc),
    .drop_seg_o     (dec_drop_seg)
  );

  // PORT HANDSHAKE MASKS
  // Taken from the registered core reset and the root-gate enables, so no
  // sender sees a transfer while the logic behind the port is frozen.
  assign fab_in_tready = enc_in_tready & enc_clk_en & ~core_rst;
  assign cry_in_tready = dec_in_tready & dec_clk_en & ~core_rst;
  assign cry_out_tvalid = enc_out_tvalid & ~core_rst;
  assign fab_out_tvalid = dec_out_tvalid & ~core_rst;

  // SA MEMORIES
  sa_store u_sa_store (
    .clk            (clk_core),
    .rst            (core_rst),
    .por            (core_por),
    .por_n          (por_n),
    .load_req       (load_req),
    .load_ack       (load_ack),
    .load_sa        (load_sa),
    .load_parts     (load_parts),
    .load_template  (load_template),
    .load_context   (load_context),
    .load_sequence  (load_sequence),
    .load_pending   (load_pending),
    .enc_clk_en     (enc_clk_en),
    .dec_clk_en     (dec_clk_en),
    .load_hold      (load_hold),
    .tmpl_rd_en     (tmpl_rd_en),
    .tmpl_rd_sa     (tmpl_rd_sa),
    .tmpl_rd_data   (tmpl_rd_data),
    .seq_load_valid (seq_load_valid),
    .seq_load_sa    (seq_load_sa),
    .seq_load_value (seq_load_value),
    .ctx_rd_en      (ctx_rd_en),
    .ctx_rd_sa      (ctx_rd_sa),
    .ctx_rd_data    (ctx_rd_data)
  );

  // IDLE AND DRAIN
  idle_ctrl u_idle_ctrl (
    .clk            (clk_core),
    .rst            (core_rst),
    .por_n          (por_n),
    .ctrl_enc_en    (ctrl_enc_en),
    .ctrl_dec_en    (ctrl_dec_en),
    .drain          (drain),
    .drained        (drained),
    .fab_in_tvalid  (fab_in_tvalid),
    .cry_in_tvalid  (cry_in_tvalid),
    .cry_out_tvalid (enc_out_tvalid),
    .fab_out_tvalid (dec_out_tvalid),
    .enc_busy       (enc_busy),
    .enc_in_packet  (enc_in_packet),
    .dec_busy       (dec_busy),
    .dec_in_packet  (dec_in_packet),
    .load_pending   (load_pending),
    .enc_clk_en     (enc_clk_en),
    .dec_clk_en     (dec_clk_en),
    .enc_open       (enc_open),
    .dec_open       (dec_open)
  );

  // COUNTERS
  event_stats u_event_stats (
    .clk          (clk_core),
    .rst          (core_rst),
    .por          (core_por),
    .por_n        (por_n),
    .enc_clk_en   (enc_clk_en),
    .dec_clk_en   (dec_clk_en),
    .enc_pkt_done (enc_pkt_done),
    .enc_pkt_exc  (enc_pkt_exc),
    .enc_drop_seg (enc_drop_seg),
    .dec_pkt_done (dec_pkt_done),
    .dec_pkt_exc  (dec_pkt_exc),
    .dec_drop_seg (dec_drop_seg),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot),
    .exc_pending  (exc_pending),
    .exc_ack      (exc_ack),
    .drop_pending (drop_pending),
    .drop_ack     (drop_ack)
  );

  // REGISTERS
  ahb_regs u_ahb_regs (
    .clk            (clk_fab_tree),
    .rst            (fab_rst),
    .por            (fab_por),
    .por_n          (por_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .ctrl_enc_en    (ctrl_enc_en),
    .ctrl_dec_en    (ctrl_dec_en),
    .mode_write     (mode_write),
    .mode_wdata     (mode_wdata),
    .mode_high      (mode_high),
    .mode_current   (mode_current),
    .mode_switching (mode_switching),
    .mode_failed    (mode_failed),
    .switch_done    (switch_done),
    .switch_failed  (switch_failed),
    .load_req       (load_req),
    .load_ack       (load_ack),
    .load_sa        (load_sa),
    .load_parts     (load_parts),
    .load_template  (load_template),
    .load_context   (load_context),
    .load_sequence  (load_sequence),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snapshot       (snapshot),
    .exc_pending    (exc_pending),
    .exc_ack        (exc_ack),
    .drop_pending   (drop_pending),
    .drop_ack       (drop_ack)
  );

  // MODE CHANGE
  mode_ctrl u_mode_ctrl (
    .clk           (clk_fab_tree),
    .por           (fab_por),
    .por_n         (por_n),
    .mode_write    (mode_write),
    .mode_wdata    (mode_wdata),
    .mode_high     (mode_high),
    .current       (mode_current),
    .switching     (mode_switching),
    .failed        (mode_failed),
    .switch_done   (switch_done),
    .switch_failed (switch_failed),
    .drain         (drain),
    .drained       (drained),
    .select_high   (select_high),
    .high_active   (high_active),
    .low_active    (low_active)
  );

  // SCAN OUTPUTS
  scan_out_gate u_scan_out_gate (
    .chain_out (scan_in),
    .scan_mode (scan_mode),
    .scan_out  (scan_out)
  );

endmodule
