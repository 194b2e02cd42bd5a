// Packet, drop and exception counters with their snapshot and interrupt causes.
module event_stats (
  input  logic           clk,            // always-on core clock
  input  logic           rst,            // core reset
  input  logic           por,            // power-on, synchronous
  input  logic           por_n,          // power-on, asynchronous
  // events from the paths, valid where that direction's clock runs
  input  logic           enc_clk_en,
  input  logic           dec_clk_en,
  input  logic           enc_pkt_done,
  input  logic [3:0]     enc_pkt_exc,
  input  logic           enc_drop_seg,
  input  logic           dec_pkt_done,
  input  logic [3:0]     dec_pkt_exc,
  input  logic           dec_drop_seg,
  // snapshot handshake with clk_fab
  input  logic           snap_req,       // toggle, clk_fab domain
  output logic           snap_ack,       // toggle
  output logic [447:0]   snapshot,       // 14 words, stable while no snapshot is requested
  // interrupt causes, held until clk_fab acknowledges
  output logic           exc_pending,
  input  logic           exc_ack,        // clk_fab domain
  output logic           drop_pending,
  input  logic           drop_ack        // clk_fab domain
);

  localparam int COUNTERS = 14;
  localparam int ENC_PACKETS = 0;
  localparam int DEC_PACKETS = 1;
  localparam int ENC_DROPPED = 2;
  localparam int DEC_DROPPED = 3;
  localparam int EXC_BASE = 3;     // EXC_COUNT[c] is counter EXC_BASE + c, c = 1..10

  logic        enc_done;
  logic        dec_done;
  logic        enc_drop;
  logic        dec_drop;
  logic        enc_exc;
  logic        dec_exc;
  logic [1:0]  increment [COUNTERS];
  logic [1:0]  increment_q [COUNTERS];
  logic [31:0] count_q [COUNTERS];
  logic [31:0] hold_q [COUNTERS];
  logic        snap_req_sync;
  logic        snap_ack_q;
  logic        exc_ack_sync;
  logic        drop_ack_sync;
  logic        exc_pending_q;
  logic        exc_queued_q;
  logic        drop_pending_q;
  logic        drop_queued_q;

  // EVENTS
  // A pulse from a gated path stays high while its clock is stopped, so it
  // counts only in a cycle whose closing edge reaches the path.
  assign enc_done = enc_pkt_done & enc_clk_en;
  assign dec_done = dec_pkt_done & dec_clk_en;
  assign enc_drop = enc_drop_seg & enc_clk_en;
  assign dec_drop = dec_drop_seg & dec_clk_en;
  assign enc_exc = enc_done & (enc_pkt_exc != 4'd0);
  assign dec_exc = dec_done & (dec_pkt_exc != 4'd0);

  always_comb begin
    increment[ENC_PACKETS] = {1'b0, enc_done};
    increment[DEC_PACKETS] = {1'b0, dec_done};
    increment[ENC_DROPPED] = {1'b0, enc_drop};
    increment[DEC_DROPPED] = {1'b0, dec_drop};
    for (int c = 1; c <= 10; c++) begin
      increment[EXC_BASE + c] = {1'b0, enc_done && (enc_pkt_exc == 4'(c))} + {1'b0, dec_done && (dec_pkt_exc == 4'(c))};
    end
  end

  // COUNTERS
  // Increments are registered first to keep the path outputs off the adders.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        increment_q[i] <= '0;
        count_q[i] <= '0;
      end else begin
        increment_q[i] <= increment[i];
        count_q[i] <= count_q[i] + 32'(increment_q[i]);
      end
    end
  end

  // SNAPSHOT
  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b000)) u_fab_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     ({snap_req, exc_ack, drop_ack}),
    .q     ({snap_req_sync, exc_ack_sync, drop_ack_sync})
  );

  // The holding registers and the toggle ignore the core reset, so a
  // snapshot requested across it still completes and reads stay stable.
  always_ff @(posedge clk) begin
    if (por) begin
      snap_ack_q <= 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        hold_q[i] <= '0;
    end else if (snap_req_sync != snap_ack_q) begin
      snap_ack_q <= ~snap_ack_q;
      for (int i = 0; i < COUNTERS; i++)
        hold_q[i] <= count_q[i];
    end
  end

  assign snap_ack = snap_ack_q;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_snapshot
    assign snapshot[32*i +: 32] = hold_q[i];
  end

  // INTERRUPT CAUSES
  // Four-phase handshake per cause. An event seen while the acknowledge is
  // still high is queued and raised again once it falls.
  always_ff @(posedge clk) begin
    if (por) begin
      exc_pending_q <= 1'b0;
      exc_queued_q <= 1'b0;
    end else if (exc_ack_sync) begin
      exc_pending_q <= 1'b0;
      exc_queued_q <= exc_queued_q | enc_exc | dec_exc;
    end else begin
      exc_pending_q <= exc_pending_q | exc_queued_q | enc_exc | dec_exc;
      exc_queued_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (por) begin
      drop_pending_q <= 1'b0;
      drop_queued_q <= 1'b0;
    end else if (drop_ack_sync) begin
      drop_pending_q <= 1'b0;
      drop_queued_q <= drop_queued_q | enc_drop | dec_drop;
    end else begin
      drop_pending_q <= drop_pending_q | drop_queued_q | enc_drop | dec_drop;
      drop_queued_q <= 1'b0;
    end
  end

  assign exc_pending = exc_pending_q;
  assign drop_pending = drop_pending_q;

endmodule
