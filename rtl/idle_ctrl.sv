// Root-gate enables and open requests for the encap and decap directions.
module idle_ctrl #(
  parameter int IDLE_CYCLES = 32,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic clk,              // always-on core clock
  input  logic rst,              // core reset
  input  logic por_n,            // power-on, asynchronous
  input  logic ctrl_enc_en,      // clk_fab domain
  input  logic ctrl_dec_en,      // clk_fab domain
  input  logic drain,            // clk_fab domain
  output logic drained,          // to clk_fab
  input  logic fab_in_tvalid,
  input  logic cry_in_tvalid,
  input  logic cry_out_tvalid,
  input  logic fab_out_tvalid,
  input  logic enc_busy,
  input  logic enc_in_packet,
  input  logic dec_busy,
  input  logic dec_in_packet,
  input  logic load_pending,
  output logic enc_clk_en,
  output logic dec_clk_en,
  output logic enc_open,
  output logic dec_open
);

  localparam int IDLE_W = $clog2(IDLE_CYCLES);
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES);

  logic                ctrl_enc_sync;
  logic                ctrl_dec_sync;
  logic                drain_sync;
  logic                enc_quiet;
  logic                dec_quiet;
  logic                enc_valid_q;
  logic                dec_valid_q;
  logic [IDLE_W-1:0]   enc_idle_count_q;
  logic [IDLE_W-1:0]   dec_idle_count_q;
  logic                enc_idle_full_q;
  logic                dec_idle_full_q;
  logic                enc_clk_en_q;
  logic                dec_clk_en_q;
  logic                enc_open_q;
  logic                dec_open_q;
  logic [SETTLE_W-1:0] settle_count_q;
  logic                settled;
  logic                drained_q;

  // CROSSINGS FROM CLK_FAB
  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b110)) u_ctrl_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     ({ctrl_enc_en, ctrl_dec_en, drain}),
    .q     ({ctrl_enc_sync, ctrl_dec_sync, drain_sync})
  );

  // IDLE DETECTION
  // Path outputs freeze while the gate is closed, so the gate only closes
  // with nothing in flight and no valid on either port of the direction.
  // The counters see the input valid a cycle late, and only the enable
  // register sees it directly, to keep the input path to one gate.
  assign enc_quiet = ~cry_out_tvalid & ~enc_busy & ~enc_in_packet & ~load_pending & ~drain_sync;
  assign dec_quiet = ~fab_out_tvalid & ~dec_busy & ~dec_in_packet & ~load_pending & ~drain_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
    end else begin
      enc_valid_q <= fab_in_tvalid;
      dec_valid_q <= cry_in_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enc_quiet || enc_valid_q) begin
      enc_idle_count_q <= '0;
      enc_idle_full_q <= 1'b0;
    end else if (!enc_idle_full_q) begin
      enc_idle_count_q <= enc_idle_count_q + 1'b1;
      enc_idle_full_q <= (enc_idle_count_q == IDLE_W'(IDLE_CYCLES - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !dec_quiet || dec_valid_q) begin
      dec_idle_count_q <= '0;
      dec_idle_full_q <= 1'b0;
    end else if (!dec_idle_full_q) begin
      dec_idle_count_q <= dec_idle_count_q + 1'b1;
      dec_idle_full_q <= (dec_idle_count_q == IDLE_W'(IDLE_CYCLES - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_clk_en_q <= 1'b1;
      dec_clk_en_q <= 1'b1;
    end else begin
      enc_clk_en_q <= fab_in_tvalid | ~(enc_idle_full_q & enc_quiet);
      dec_clk_en_q <= cry_in_tvalid | ~(dec_idle_full_q & dec_quiet);
    end
  end

  assign enc_clk_en = enc_clk_en_q;
  assign dec_clk_en = dec_clk_en_q;

  // OPEN REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_open_q <= 1'b0;
      dec_open_q <= 1'b0;
    end else begin
      enc_open_q <= ctrl_enc_sync & ~drain_sync;
      dec_open_q <= ctrl_dec_sync & ~drain_sync;
    end
  end

  assign enc_open = enc_open_q;
  assign dec_open = dec_open_q;

  // DRAIN
  // The ingress may take one more first segment on a tready raised before
  // open fell, so busy is trusted only after SETTLE_CYCLES closed cycles.
  assign settled = (settle_count_q == SETTLE_W'(SETTLE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst || !drain_sync || enc_open_q || dec_open_q) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drained_q <= 1'b0;
    else
      drained_q <= drain_sync & settled & ~enc_busy & ~enc_in_packet & ~dec_busy & ~dec_in_packet & ~cry_out_tvalid & ~fab_out_tvalid;
  end

  assign drained = drained_q;

endmodule
