// Decap ingress with the cry_in port register, length normalization and context allocation.
module dec_ingress #(
  parameter int CONTEXTS = saki_pkg::CONTEXTS,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open_i,
  input  logic             load_hold_i,
  // cry_in
  input  logic             cry_in_tvalid,
  output logic             cry_in_tready,
  input  logic [511:0]     cry_in_tdata,
  input  logic             cry_in_tsop,
  input  logic             cry_in_tlast,
  input  logic [7:0]       cry_in_tsa,
  input  logic [15:0]      cry_in_tlen,
  // context read
  output logic             ctx_rd_en_o,
  output logic [7:0]       ctx_rd_sa_o,
  // holdback room and context release
  input  logic [6:0]       hold_used_i,
  input  logic             ctx_free_i,
  // segment stream
  output logic             seg_valid_o,
  output logic [511:0]     seg_data_o,
  output logic             seg_first_o,
  output logic             seg_last_o,
  output logic [9:0]       seg_index_o,
  output logic [9:0]       seg_last_index_o,
  output logic [CTX_W-1:0] seg_ctx_o,
  output logic [7:0]       seg_tsa_o,
  output logic [15:0]      seg_tlen_o,
  output logic [15:0]      seg_last_pad_o,      // tlen - 19, position of the last pad byte
  output logic             seg_length_error_o,
  // status
  output logic             in_packet_o,
  output logic             ctx_busy_o,
  output logic             drop_seg_o
);

  typedef enum logic [1:0] {
    IDLE,
    PACKET,
    FILL,
    DRAIN
  } state_t;

  state_t           state_q;
  state_t           state_d;
  logic             tready_q;
  logic             tready_d;
  logic [9:0]       index_q;
  logic [CTX_W:0]   ctx_used_q;
  logic [CTX_W:0]   ctx_used_d;
  logic [CTX_W-1:0] ctx_next_q;

  logic             accept;
  logic             start;
  logic             take;
  logic             fill;
  logic             drop;
  logic             produce;
  logic             is_last;
  logic [9:0]       start_last_index;
  logic [15:0]      tlen_minus_one;
  logic             room_now;
  logic             room_next;

  // HANDSHAKE
  // The SA-load hold is applied after the register because it must block a
  // first segment in the very cycle it is asserted.
  // open_i also acts here at once, because the registered tready is stale after the
  // root gate has held it through a CTRL write or a drain.
  assign cry_in_tready = tready_q & ~((load_hold_i | ~open_i) & (state_q == IDLE));
  assign accept = cry_in_tvalid & cry_in_tready;

  assign tlen_minus_one = cry_in_tlen - 16'd1;
  assign start_last_index = (cry_in_tlen == 16'd0) ? 10'd0 : tlen_minus_one[15:6];

  assign start = accept & (state_q == IDLE) & cry_in_tsop;
  assign take = accept & (state_q == PACKET);
  assign drop = accept & (((state_q == IDLE) & ~cry_in_tsop) | (state_q == DRAIN));

  assign room_now = ({1'b0, hold_used_i} + 8'(seg_valid_o)) <= 8'd63;
  assign fill = (state_q == FILL) & room_now;
  assign produce = start | take | fill;
  assign is_last = start ? (start_last_index == 10'd0) : (index_q == seg_last_index_o);

  // PACKET STATE
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          if (is_last)
            state_d = cry_in_tlast ? IDLE : DRAIN;
          else
            state_d = cry_in_tlast ? FILL : PACKET;
        end
      end
      PACKET: begin
        if (take) begin
          if (is_last)
            state_d = cry_in_tlast ? IDLE : DRAIN;
          else if (cry_in_tlast)
            state_d = FILL;
        end
      end
      FILL: begin
        if (fill && is_last)
          state_d = IDLE;
      end
      default: begin
        if (accept && cry_in_tlast)
          state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state_q <= IDLE;
    else
      state_q <= state_d;
  end

  always_ff @(posedge clk) begin
    if (start)
      index_q <= 10'd1;
    else if (take || fill)
      index_q <= index_q + 10'd1;
  end

  // CONTEXTS
  assign ctx_used_d = ctx_used_q + (CTX_W + 1)'(start) - (CTX_W + 1)'(ctx_free_i);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_used_q <= '0;
      ctx_next_q <= '0;
    end else begin
      ctx_used_q <= ctx_used_d;
      if (start)
        ctx_next_q <= (ctx_next_q == CTX_W'(CONTEXTS - 1)) ? '0 : ctx_next_q + 1'b1;
    end
  end

  // READY FOR THE NEXT CYCLE
  // Room counts the segment in the port register and the one taken now, so
  // a segment accepted next cycle always finds a free holdback entry.
  assign room_next = ({1'b0, hold_used_i} + 8'(seg_valid_o) + 8'(produce)) <= 8'd63;

  always_comb begin
    case (state_d)
      IDLE:    tready_d = open_i & (ctx_used_d < (CTX_W + 1)'(CONTEXTS)) & room_next;
      PACKET:  tready_d = room_next;
      FILL:    tready_d = 1'b0;
      default: tready_d = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      tready_q <= 1'b0;
    else
      tready_q <= tready_d;
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid_o <= 1'b0;
      seg_first_o <= 1'b0;
      seg_last_o <= 1'b0;
      seg_length_error_o <= 1'b0;
    end else begin
      seg_valid_o <= produce;
      seg_first_o <= start;
      seg_last_o <= produce & is_last;
      seg_length_error_o <= produce & is_last & (fill | ~cry_in_tlast);
    end
  end

  // Filled segments are zero, so every later unit sees the declared length.
  always_ff @(posedge clk) begin
    seg_data_o <= (state_q == FILL) ? '0 : cry_in_tdata;
  end

  always_ff @(posedge clk) begin
    if (produce)
      seg_index_o <= start ? 10'd0 : index_q;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seg_last_index_o <= start_last_index;
      seg_ctx_o <= ctx_next_q;
      seg_tsa_o <= cry_in_tsa;
      seg_tlen_o <= cry_in_tlen;
      seg_last_pad_o <= cry_in_tlen - 16'd19;
    end
  end

  // CONTEXT READ
  always_ff @(posedge clk) begin
    if (rst)
      ctx_rd_en_o <= 1'b0;
    else
      ctx_rd_en_o <= start;
  end

  always_ff @(posedge clk) begin
    if (start)
      ctx_rd_sa_o <= cry_in_tsa;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst)
      drop_seg_o <= 1'b0;
    else
      drop_seg_o <= drop;
  end

  assign in_packet_o = (state_q != IDLE);
  assign ctx_busy_o = (ctx_used_q != '0);

endmodule
