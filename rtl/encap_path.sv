// Encapsulation path from fab_in to cry_out.
module encap_path import saki_pkg::*; (
  input  logic clk,            // encap gated clock
  input  logic rst,            // core reset, synchronous, active high
  input  logic por,            // power-on reset in the core domain, synchronous, active high (abort flag, sequence load)
  input  logic open_i,         // 1: may accept new packets (first segments); 0: close at the next packet boundary
  input  logic load_hold_i,    // 1: do not accept a first segment in this cycle (SA load commits next cycle)
  // fab_in
  input  logic fab_in_tvalid, output logic fab_in_tready,
  // Byte enables of fab_in are not checked: the declared length decides which bytes count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] fab_in_tdata, input logic [63:0] fab_in_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic fab_in_tsop, fab_in_tlast, input logic [7:0] fab_in_tsa, input logic [15:0] fab_in_tlen,
  // cry_out
  output logic cry_out_tvalid, input logic cry_out_tready,
  output logic [511:0] cry_out_tdata, output logic [63:0] cry_out_tkeep,
  output logic cry_out_tsop, cry_out_tlast, output logic [7:0] cry_out_tsa, output logic [15:0] cry_out_tlen,
  output logic [3:0] cry_out_texc,
  // template read (sa_store)
  output logic tmpl_rd_en_o, output logic [7:0] tmpl_rd_sa_o,
  input  logic [383:0] tmpl_rd_data_i,
  // sequence-number load (from sa_store; only in a cycle after load_hold_i was 1)
  input  logic seq_load_valid_i, input logic [7:0] seq_load_sa_i, input logic [63:0] seq_load_value_i,
  // status and events
  output logic busy_o,
  output logic in_packet_o,
  output logic pkt_done_o,
  output logic [3:0] pkt_exc_o,
  output logic drop_seg_o
);

  localparam int CONTEXT_W = $clog2(CONTEXTS);

  // INGRESS
  logic                 issue_valid;
  logic [7:0]           issue_sa;
  logic                 start;
  logic [15:0]          start_length;
  logic [CONTEXT_W-1:0] start_context;
  logic                 header_valid;
  logic [CONTEXT_W-1:0] header_context;
  logic [511:0]         header_data;
  logic [6:0]           header_count;
  logic                 header_ipv4;
  logic [15:0]          header_length;
  logic                 header_sa_invalid;
  logic                 header_short;
  logic                 segment_sent;
  logic                 feed_valid;
  logic                 feed_ready;
  logic [511:0]         feed_data;
  logic [6:0]           feed_count;
  logic [511:0]         feed_head_data;
  logic [5:0]           feed_head_count;
  logic                 feed_first;
  logic                 feed_last;
  logic [CONTEXT_W-1:0] feed_context;
  logic [1:0]           feed_pad;
  logic [CONTEXT_W-1:0] read_context;
  logic [7:0]           read_sa;
  logic [15:0]          read_length;
  logic [7:0]           read_next_header;
  logic [3:0]           read_exception;
  logic                 release_context;
  logic                 ingress_busy;
  logic                 trailer_busy;

  enc_ingress u_enc_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .open_i              (open_i),
    .load_hold_i         (load_hold_i),
    .fab_in_tvalid       (fab_in_tvalid),
    .fab_in_tready       (fab_in_tready),
    .fab_in_tdata        (fab_in_tdata),
    .fab_in_tsop         (fab_in_tsop),
    .fab_in_tlast        (fab_in_tlast),
    .fab_in_tsa          (fab_in_tsa),
    .fab_in_tlen         (fab_in_tlen),
    .issue_valid_o       (issue_valid),
    .issue_sa_o          (issue_sa),
    .start_o             (start),
    .start_length_o      (start_length),
    .start_context_o     (start_context),
    .header_valid_i      (header_valid),
    .header_context_i    (header_context),
    .header_data_i       (header_data),
    .header_count_i      (header_count),
    .header_ipv4_i       (header_ipv4),
    .header_length_i     (header_length),
    .header_sa_invalid_i (header_sa_invalid),
    .header_short_i      (header_short),
    .segment_sent_i      (segment_sent),
    .beat_valid_o        (feed_valid),
    .beat_ready_i        (feed_ready),
    .beat_data_o         (feed_data),
    .beat_count_o        (feed_count),
    .beat_head_data_o    (feed_head_data),
    .beat_head_count_o   (feed_head_count),
    .beat_first_o        (feed_first),
    .beat_last_o         (feed_last),
    .beat_context_o      (feed_context),
    .beat_pad_o          (feed_pad),
    .read_context_i      (read_context),
    .read_sa_o           (read_sa),
    .read_length_o       (read_length),
    .read_next_header_o  (read_next_header),
    .read_exception_o    (read_exception),
    .release_i           (release_context),
    .busy_o              (ingress_busy),
    .in_packet_o         (in_packet_o),
    .drop_seg_o          (drop_seg_o)
  );

  assign tmpl_rd_en_o = issue_valid;
  assign tmpl_rd_sa_o = issue_sa;

  // SEQUENCE NUMBERS
  logic        seq_valid;
  logic [63:0] seq;

  seq_pipe u_seq_pipe (
    .clk           (clk),
    .rst           (rst),
    .por           (por),
    .issue_valid_i (issue_valid),
    .issue_sa_i    (issue_sa),
    .load_valid_i  (seq_load_valid_i),
    .load_sa_i     (seq_load_sa_i),
    .load_value_i  (seq_load_value_i),
    .seq_valid_o   (seq_valid),
    .seq_o         (seq)
  );

  // HEADER
  hdr_builder u_hdr_builder (
    .clk                 (clk),
    .rst                 (rst),
    .start_i             (start),
    .length_i            (start_length),
    .context_i           (start_context),
    .tmpl_rd_data_i      (tmpl_rd_data_i),
    .seq_i               (seq),
    .header_valid_o      (header_valid),
    .header_context_o    (header_context),
    .header_data_o       (header_data),
    .header_count_o      (header_count),
    .header_ipv4_o       (header_ipv4),
    .header_length_o     (header_length),
    .header_sa_invalid_o (header_sa_invalid),
    .header_short_o      (header_short)
  );

  // The builder and the sequence pipe run in step, so a header always meets its own number.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (header_valid == seq_valid)
        else $error("header and sequence number out of step");
  end

  // REALIGNER
  logic                 aligned_valid;
  logic                 aligned_ready;
  logic [511:0]         aligned_data;
  logic [6:0]           aligned_count;
  logic                 aligned_first;
  logic                 aligned_last;
  logic [CONTEXT_W-1:0] aligned_context;
  logic [1:0]           aligned_pad;

  // The user field carries the context index and the pad count, which the trailer needs without a lookup.
  byte_realigner #(.USER_W(CONTEXT_W + 2), .PRELOAD(1'b1)) u_realigner (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (feed_valid),
    .in_ready  (feed_ready),
    .in_data   (feed_data),
    .in_lo     (6'd0),
    .in_count  (feed_count),
    .in_first  (feed_first),
    .in_last   (feed_last),
    .in_user   ({feed_pad, feed_context}),
    .in_head_data  (feed_head_data),
    .in_head_count (feed_head_count),
    .out_valid (aligned_valid),
    .out_ready (aligned_ready),
    .out_data  (aligned_data),
    .out_count (aligned_count),
    .out_first (aligned_first),
    .out_last  (aligned_last),
    .out_user  ({aligned_pad, aligned_context})
  );

  // TRAILER AND CRY_OUT
  trailer_add u_trailer_add (
    .clk                (clk),
    .rst                (rst),
    .por                (por),
    .beat_valid_i       (aligned_valid),
    .beat_ready_o       (aligned_ready),
    .beat_data_i        (aligned_data),
    .beat_count_i       (aligned_count),
    .beat_first_i       (aligned_first),
    .beat_last_i        (aligned_last),
    .beat_context_i     (aligned_context),
    .beat_pad_i         (aligned_pad),
    .read_context_o     (read_context),
    .read_sa_i          (read_sa),
    .read_length_i      (read_length),
    .read_next_header_i (read_next_header),
    .read_exception_i   (read_exception),
    .release_o          (release_context),
    .cry_out_tvalid     (cry_out_tvalid),
    .cry_out_tready     (cry_out_tready),
    .cry_out_tdata      (cry_out_tdata),
    .cry_out_tkeep      (cry_out_tkeep),
    .cry_out_tsop       (cry_out_tsop),
    .cry_out_tlast      (cry_out_tlast),
    .cry_out_tsa        (cry_out_tsa),
    .cry_out_tlen       (cry_out_tlen),
    .cry_out_texc       (cry_out_texc),
    .busy_o             (trailer_busy),
    .segment_sent_o     (segment_sent),
    .pkt_done_o         (pkt_done_o),
    .pkt_exc_o          (pkt_exc_o)
  );

  assign busy_o = ingress_busy | trailer_busy;

endmodule
