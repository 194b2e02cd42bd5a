// Decapsulation path from cry_in to fab_out.
module decap_path #(
  parameter int CONTEXTS = saki_pkg::CONTEXTS,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         por,
  input  logic         open_i,
  input  logic         load_hold_i,
  // cry_in
  input  logic         cry_in_tvalid,
  output logic         cry_in_tready,
  input  logic [511:0] cry_in_tdata,
  input  logic [63:0]  cry_in_tkeep,
  input  logic         cry_in_tsop,
  input  logic         cry_in_tlast,
  input  logic [7:0]   cry_in_tsa,
  input  logic [15:0]  cry_in_tlen,
  // fab_out
  output logic         fab_out_tvalid,
  input  logic         fab_out_tready,
  output logic [511:0] fab_out_tdata,
  output logic [63:0]  fab_out_tkeep,
  output logic         fab_out_tsop,
  output logic         fab_out_tlast,
  output logic [7:0]   fab_out_tsa,
  output logic [15:0]  fab_out_tlen,
  output logic [3:0]   fab_out_texc,
  // context read
  output logic         ctx_rd_en_o,
  output logic [7:0]   ctx_rd_sa_o,
  input  logic [127:0] ctx_rd_data_i,
  // status and events
  output logic         busy_o,
  output logic         in_packet_o,
  output logic         pkt_done_o,
  output logic [3:0]   pkt_exc_o,
  output logic         drop_seg_o
);

  localparam int USER_W = CTX_W + 24;

  // SEGMENT STREAM
  logic             seg_valid;
  logic [511:0]     seg_data;
  logic             seg_first;
  logic             seg_last;
  logic [9:0]       seg_index;
  logic [9:0]       seg_last_index;
  logic [CTX_W-1:0] seg_ctx;
  logic [7:0]       seg_tsa;
  logic [15:0]      seg_tlen;
  logic [15:0]      seg_last_pad;
  logic             seg_length_error;
  logic [6:0]       hold_used;
  logic             ctx_free;
  logic             ctx_busy;
  logic             out_busy;

  // Input byte enables are not used, the declared length decides the bytes.
  dec_ingress #(.CONTEXTS(CONTEXTS)) u_dec_ingress (
    .clk                (clk),
    .rst                (rst),
    .open_i             (open_i),
    .load_hold_i        (load_hold_i),
    .cry_in_tvalid      (cry_in_tvalid),
    .cry_in_tready      (cry_in_tready),
    .cry_in_tdata       (cry_in_tdata),
    .cry_in_tsop        (cry_in_tsop),
    .cry_in_tlast       (cry_in_tlast),
    .cry_in_tsa         (cry_in_tsa),
    .cry_in_tlen        (cry_in_tlen),
    .ctx_rd_en_o        (ctx_rd_en_o),
    .ctx_rd_sa_o        (ctx_rd_sa_o),
    .hold_used_i        (hold_used),
    .ctx_free_i         (ctx_free),
    .seg_valid_o        (seg_valid),
    .seg_data_o         (seg_data),
    .seg_first_o        (seg_first),
    .seg_last_o         (seg_last),
    .seg_index_o        (seg_index),
    .seg_last_index_o   (seg_last_index),
    .seg_ctx_o          (seg_ctx),
    .seg_tsa_o          (seg_tsa),
    .seg_tlen_o         (seg_tlen),
    .seg_last_pad_o     (seg_last_pad),
    .seg_length_error_o (seg_length_error),
    .in_packet_o        (in_packet_o),
    .ctx_busy_o         (ctx_busy),
    .drop_seg_o         (drop_seg_o)
  );

  // PACKET DESCRIPTOR
  logic             desc_valid;
  logic [CTX_W-1:0] desc_ctx;
  logic             desc_early;
  logic [3:0]       desc_exc;
  logic [7:0]       desc_tsa;
  logic [15:0]      desc_inner_length;
  logic [5:0]       desc_first_lo;
  logic [6:0]       desc_first_count;
  logic [15:0]      desc_rest;
  logic [9:0]       desc_last_index;
  logic [9:0]       desc_send_index;
  logic             desc_inner_v6;
  logic [7:0]       desc_pad_length;
  logic             desc_pad_long;

  outer_parser #(.CONTEXTS(CONTEXTS)) u_outer_parser (
    .clk                 (clk),
    .rst                 (rst),
    .seg_valid_i         (seg_valid),
    .seg_data_i          (seg_data),
    .seg_first_i         (seg_first),
    .seg_index_i         (seg_index),
    .seg_last_index_i    (seg_last_index),
    .seg_ctx_i           (seg_ctx),
    .seg_tsa_i           (seg_tsa),
    .seg_tlen_i          (seg_tlen),
    .ctx_rd_data_i       (ctx_rd_data_i),
    .desc_valid_o        (desc_valid),
    .desc_ctx_o          (desc_ctx),
    .desc_early_o        (desc_early),
    .desc_exc_o          (desc_exc),
    .desc_tsa_o          (desc_tsa),
    .desc_inner_length_o (desc_inner_length),
    .desc_first_lo_o     (desc_first_lo),
    .desc_first_count_o  (desc_first_count),
    .desc_rest_o         (desc_rest),
    .desc_last_index_o   (desc_last_index),
    .desc_send_index_o   (desc_send_index),
    .desc_inner_v6_o     (desc_inner_v6),
    .desc_pad_length_o   (desc_pad_length),
    .desc_pad_long_o     (desc_pad_long)
  );

  // HOLDBACK
  logic [CONTEXTS-1:0] trailer_done;
  logic                in_valid;
  logic                in_ready;
  logic [511:0]        in_data;
  logic [5:0]          in_lo;
  logic [6:0]          in_count;
  logic                in_first;
  logic                in_last;
  logic [CTX_W-1:0]    in_ctx;
  logic [7:0]          in_tsa;
  logic [15:0]         in_tlen;

  holdback #(.CONTEXTS(CONTEXTS)) u_holdback (
    .clk                 (clk),
    .rst                 (rst),
    .seg_valid_i         (seg_valid),
    .seg_data_i          (seg_data),
    .used_o              (hold_used),
    .desc_valid_i        (desc_valid),
    .desc_ctx_i          (desc_ctx),
    .desc_early_i        (desc_early),
    .desc_tsa_i          (desc_tsa),
    .desc_inner_length_i (desc_inner_length),
    .desc_first_lo_i     (desc_first_lo),
    .desc_first_count_i  (desc_first_count),
    .desc_rest_i         (desc_rest),
    .desc_last_index_i   (desc_last_index),
    .desc_send_index_i   (desc_send_index),
    .done_i              (trailer_done),
    .rl_valid_o          (in_valid),
    .rl_ready_i          (in_ready),
    .rl_data_o           (in_data),
    .rl_lo_o             (in_lo),
    .rl_count_o          (in_count),
    .rl_first_o          (in_first),
    .rl_last_o           (in_last),
    .rl_ctx_o            (in_ctx),
    .rl_tsa_o            (in_tsa),
    .rl_tlen_o           (in_tlen)
  );

  // REALIGNER
  logic              out_valid;
  logic              out_ready;
  logic [511:0]      out_data;
  logic [6:0]        out_count;
  logic              out_first;
  logic              out_last;
  logic [USER_W-1:0] out_user;

  byte_realigner #(.USER_W(USER_W)) u_realigner (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_lo     (in_lo),
    .in_count  (in_count),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_user   ({in_ctx, in_tlen, in_tsa}),
    .in_head_data  ('0),
    .in_head_count (6'd0),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_count (out_count),
    .out_first (out_first),
    .out_last  (out_last),
    .out_user  (out_user)
  );

  // TRAILER CHECK AND FAB_OUT
  trailer_strip #(.CONTEXTS(CONTEXTS)) u_trailer_strip (
    .clk                (clk),
    .rst                (rst),
    .por                (por),
    .seg_valid_i        (seg_valid),
    .seg_data_i         (seg_data),
    .seg_first_i        (seg_first),
    .seg_last_i         (seg_last),
    .seg_index_i        (seg_index),
    .seg_ctx_i          (seg_ctx),
    .seg_last_pad_i     (seg_last_pad),
    .seg_length_error_i (seg_length_error),
    .desc_valid_i       (desc_valid),
    .desc_ctx_i         (desc_ctx),
    .desc_early_i       (desc_early),
    .desc_exc_i         (desc_exc),
    .desc_inner_v6_i    (desc_inner_v6),
    .desc_pad_length_i  (desc_pad_length),
    .desc_pad_long_i    (desc_pad_long),
    .done_o             (trailer_done),
    .rl_valid_i         (out_valid),
    .rl_ready_o         (out_ready),
    .rl_data_i          (out_data),
    .rl_count_i         (out_count),
    .rl_first_i         (out_first),
    .rl_last_i          (out_last),
    .rl_ctx_i           (out_user[USER_W-1 -: CTX_W]),
    .rl_tsa_i           (out_user[7:0]),
    .rl_tlen_i          (out_user[23:8]),
    .fab_out_tvalid     (fab_out_tvalid),
    .fab_out_tready     (fab_out_tready),
    .fab_out_tdata      (fab_out_tdata),
    .fab_out_tkeep      (fab_out_tkeep),
    .fab_out_tsop       (fab_out_tsop),
    .fab_out_tlast      (fab_out_tlast),
    .fab_out_tsa        (fab_out_tsa),
    .fab_out_tlen       (fab_out_tlen),
    .fab_out_texc       (fab_out_texc),
    .ctx_free_o         (ctx_free),
    .pkt_done_o         (pkt_done_o),
    .pkt_exc_o          (pkt_exc_o),
    .out_busy_o         (out_busy)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst)
      busy_o <= 1'b0;
    else
      busy_o <= ctx_busy | in_packet_o | out_busy;
  end

endmodule
