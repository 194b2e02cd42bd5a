// Outer header parser that checks each decap packet against its context and finds the inner length.
module outer_parser
  import saki_pkg::*;
#(
  parameter int CONTEXTS = saki_pkg::CONTEXTS,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic             clk,
  input  logic             rst,
  // segment stream
  input  logic             seg_valid_i,
  input  logic [511:0]     seg_data_i,
  input  logic             seg_first_i,
  input  logic [9:0]       seg_index_i,
  input  logic [9:0]       seg_last_index_i,
  input  logic [CTX_W-1:0] seg_ctx_i,
  input  logic [7:0]       seg_tsa_i,
  input  logic [15:0]      seg_tlen_i,
  // context read data, valid in the cycle after the first segment
  input  logic [127:0]     ctx_rd_data_i,
  // packet descriptor
  output logic             desc_valid_o,
  output logic [CTX_W-1:0] desc_ctx_o,
  output logic             desc_early_o,
  output logic [3:0]       desc_exc_o,
  output logic [7:0]       desc_tsa_o,
  output logic [15:0]      desc_inner_length_o, // 0 for an early exception
  output logic [5:0]       desc_first_lo_o,     // first inner byte in the first segment
  output logic [6:0]       desc_first_count_o,  // inner bytes in the first segment
  output logic [15:0]      desc_rest_o,         // inner bytes after the first segment
  output logic [9:0]       desc_last_index_o,
  output logic [9:0]       desc_send_index_o,   // segment of the last inner byte, or the last one
  output logic             desc_inner_v6_o,
  output logic [7:0]       desc_pad_length_o,   // expected pad length
  output logic             desc_pad_long_o      // expected pad length over 255
);

  function automatic logic [7:0] seg_byte(input logic [511:0] data, input int k);
    return data[8 * k +: 8];
  endfunction

  function automatic logic [15:0] seg_word(input logic [511:0] data, input int k);
    return {data[8 * k +: 8], data[8 * k + 8 +: 8]};
  endfunction

  // OUTER HEADER, FIRST SEGMENT
  logic        outer_v4;
  logic        outer_v6;
  logic [7:0]  protocol;
  logic        proto_udp;
  logic        proto_esp;
  logic [15:0] udp_port;
  logic [1:0]  header;
  logic        ip_bad;
  logic        too_short;
  logic [15:0] bound;
  logic [31:0] spi;
  logic [47:0] inner_first;
  logic [16:0] v6_total;

  assign outer_v4 = (seg_data_i[7:4] == 4'd4);
  assign outer_v6 = (seg_data_i[7:4] == 4'd6);
  assign protocol = outer_v6 ? seg_byte(seg_data_i, 6) : seg_byte(seg_data_i, 9);
  assign proto_udp = (protocol == PROTO_UDP);
  assign proto_esp = (protocol == PROTO_ESP);
  assign udp_port = outer_v6 ? seg_word(seg_data_i, 42) : seg_word(seg_data_i, 22);
  assign header = {outer_v6, proto_udp};
  assign v6_total = {1'b0, seg_word(seg_data_i, 4)} + 17'd40;

  always_comb begin
    ip_bad = 1'b0;
    if (outer_v4)
      ip_bad = (seg_data_i[3:0] != 4'd5) | (seg_word(seg_data_i, 2) != seg_tlen_i);
    else if (outer_v6)
      ip_bad = (v6_total != {1'b0, seg_tlen_i});
    else
      ip_bad = 1'b1;
  end

  // The packet must hold the header, one inner byte and the 18 trailer bytes.
  always_comb begin
    case (header)
      2'b00: begin
        too_short = seg_tlen_i < 16'd55;
        bound = seg_tlen_i - 16'd54;
        spi = {seg_word(seg_data_i, 20), seg_word(seg_data_i, 22)};
        inner_first = seg_data_i[8 * 36 +: 48];
      end
      2'b01: begin
        too_short = seg_tlen_i < 16'd63;
        bound = seg_tlen_i - 16'd62;
        spi = {seg_word(seg_data_i, 28), seg_word(seg_data_i, 30)};
        inner_first = seg_data_i[8 * 44 +: 48];
      end
      2'b10: begin
        too_short = seg_tlen_i < 16'd75;
        bound = seg_tlen_i - 16'd74;
        spi = {seg_word(seg_data_i, 40), seg_word(seg_data_i, 42)};
        inner_first = seg_data_i[8 * 56 +: 48];
      end
      default: begin
        too_short = seg_tlen_i < 16'd83;
        bound = seg_tlen_i - 16'd82;
        spi = {seg_word(seg_data_i, 48), seg_word(seg_data_i, 50)};
        inner_first = seg_data_i[8 * 56 +: 48];
      end
    endcase
  end

  // STAGE A
  logic             a_valid;
  logic [CTX_W-1:0] a_ctx;
  logic [7:0]       a_tsa;
  logic [9:0]       a_last_index;
  logic             a_length_zero;
  logic             a_outer_bad;
  logic [1:0]       a_header;
  logic [15:0]      a_bound;
  logic [31:0]      a_spi;
  logic [47:0]      a_inner;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= seg_valid_i & seg_first_i;
  end

  always_ff @(posedge clk) begin
    if (seg_valid_i && seg_first_i) begin
      a_ctx <= seg_ctx_i;
      a_tsa <= seg_tsa_i;
      a_last_index <= seg_last_index_i;
      a_length_zero <= (seg_tlen_i == 16'd0);
      a_outer_bad <= ip_bad | ~(proto_udp | proto_esp) | (proto_udp & (udp_port != NATT_PORT)) | too_short;
      a_header <= header;
      a_bound <= bound;
      a_spi <= spi;
      a_inner <= inner_first;
    end
  end

  // STAGE B
  // The inner header of an IPv6 outer with UDP starts the second segment.
  // A one-segment packet of that format is too short anyway, so it does not wait.
  logic             b_valid;
  logic             b_inner_valid;
  logic [CTX_W-1:0] b_ctx;
  logic [7:0]       b_tsa;
  logic [9:0]       b_last_index;
  logic             b_length_zero;
  logic             b_outer_bad;
  logic [1:0]       b_header;
  logic [15:0]      b_bound;
  logic [31:0]      b_spi;
  logic [47:0]      b_inner;
  logic [31:0]      b_ctx_spi;
  logic [7:0]       b_ctx_flags;
  logic             second_segment;
  logic             a_inner_ready;
  logic             decide;

  assign second_segment = seg_valid_i & (seg_index_i == 10'd1);
  assign a_inner_ready = (a_header != 2'b11) | (a_last_index == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_inner_valid <= 1'b0;
    end else if (a_valid) begin
      b_valid <= 1'b1;
      b_inner_valid <= a_inner_ready | second_segment;
    end else if (decide) begin
      b_valid <= 1'b0;
      b_inner_valid <= 1'b0;
    end else if (b_valid && second_segment) begin
      b_inner_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_ctx <= a_ctx;
      b_tsa <= a_tsa;
      b_last_index <= a_last_index;
      b_length_zero <= a_length_zero;
      b_outer_bad <= a_outer_bad;
      b_header <= a_header;
      b_bound <= a_bound;
      b_spi <= a_spi;
      b_ctx_spi <= {ctx_rd_data_i[7:0], ctx_rd_data_i[15:8], ctx_rd_data_i[23:16], ctx_rd_data_i[31:24]};
      b_ctx_flags <= ctx_rd_data_i[39:32];
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid)
      b_inner <= a_inner_ready ? a_inner : seg_data_i[47:0];
    else if (b_valid && !b_inner_valid && second_segment)
      b_inner <= seg_data_i[47:0];
  end

  // DECISION
  logic [3:0]  inner_version;
  logic        inner_v4;
  logic        inner_v6;
  logic [16:0] inner_length;
  logic        inner_bad;
  logic        format_bad;
  logic [3:0]  exception;
  logic [15:0] pad_length;
  logic [6:0]  header_end;
  logic [5:0]  first_lo;
  logic [6:0]  first_room;
  logic        first_full;
  logic [6:0]  first_count;
  logic [15:0] rest;
  logic [16:0] inner_end;

  assign decide = b_valid & b_inner_valid;

  assign inner_version = b_inner[7:4];
  assign inner_v4 = (inner_version == 4'd4);
  assign inner_v6 = (inner_version == 4'd6);
  assign inner_length = inner_v6 ? ({1'b0, seg_word(512'(b_inner), 4)} + 17'd40) : {1'b0, seg_word(512'(b_inner), 2)};
  assign inner_bad = ~(inner_v4 | inner_v6) | (inner_v4 & (inner_length < 17'd20)) | (inner_length > {1'b0, b_bound});
  assign format_bad = (b_header[1] != b_ctx_flags[FLAG_IPV6]) | (b_header[0] != b_ctx_flags[FLAG_NATT]);
  assign pad_length = b_bound - inner_length[15:0];

  // FIRST SEGMENT SHARE
  // Inner bytes start at the header end (36, 44, 56 or 64) of the first segment.
  always_comb begin
    case (b_header)
      2'b00: begin
        header_end = 7'd36;
        first_lo = 6'd36;
        first_room = 7'd28;
      end
      2'b01: begin
        header_end = 7'd44;
        first_lo = 6'd44;
        first_room = 7'd20;
      end
      2'b10: begin
        header_end = 7'd56;
        first_lo = 6'd56;
        first_room = 7'd8;
      end
      default: begin
        header_end = 7'd64;
        first_lo = 6'd0;
        first_room = 7'd0;
      end
    endcase
  end

  assign inner_end = inner_length + {10'd0, header_end} - 17'd1;
  assign first_full = inner_length >= {10'd0, first_room};
  assign first_count = first_full ? first_room : inner_length[6:0];
  assign rest = first_full ? inner_length[15:0] - {9'd0, first_room} : 16'd0;

  always_comb begin
    if (b_length_zero)
      exception = EXC_LENGTH;
    else if (b_outer_bad || format_bad)
      exception = EXC_OUTER_HEADER;
    else if (!b_ctx_flags[FLAG_VALID])
      exception = EXC_SA_INVALID;
    else if (b_spi != b_ctx_spi)
      exception = EXC_BAD_SPI;
    else if (inner_bad)
      exception = EXC_INNER_LENGTH;
    else
      exception = EXC_NONE;
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (rst)
      desc_valid_o <= 1'b0;
    else
      desc_valid_o <= decide;
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      desc_ctx_o <= b_ctx;
      desc_early_o <= (exception != EXC_NONE);
      desc_exc_o <= exception;
      desc_tsa_o <= b_tsa;
      desc_inner_length_o <= (exception != EXC_NONE) ? 16'd0 : inner_length[15:0];
      desc_first_lo_o <= (exception != EXC_NONE) ? 6'd0 : first_lo;
      desc_first_count_o <= (exception != EXC_NONE) ? 7'd0 : first_count;
      desc_rest_o <= rest;
      desc_last_index_o <= b_last_index;
      desc_send_index_o <= (exception != EXC_NONE) ? b_last_index : inner_end[15:6];
      desc_inner_v6_o <= inner_v6;
      desc_pad_length_o <= pad_length[7:0];
      desc_pad_long_o <= (pad_length[15:8] != 8'd0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(a_valid && b_valid && !decide))
        else $error("outer_parser: stage B still busy when a new first segment arrives");
  end

endmodule
