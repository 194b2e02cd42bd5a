// Outer header builder: fills lengths, checksum, SPI and sequence fields into the SA template.
module hdr_builder import saki_pkg::*; #(
  parameter int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start_i,          // first segment in the port register
  input  logic [15:0]          length_i,         // inner length
  input  logic [CONTEXT_W-1:0] context_i,
  input  logic [383:0]         tmpl_rd_data_i,   // cycle after the read
  input  logic [63:0]          seq_i,            // two cycles after the read
  output logic                 header_valid_o,
  output logic [CONTEXT_W-1:0] header_context_o,
  output logic [511:0]         header_data_o,
  output logic [6:0]           header_count_o,
  output logic                 header_ipv4_o,    // checksum field holds the sum of the other header words
  output logic [15:0]          header_length_o,  // outer packet length
  output logic                 header_sa_invalid_o,
  output logic                 header_short_o     // the packet needs one segment fewer than with a 64-byte header
);

  // LENGTH STAGE
  logic                 length_valid;
  logic [CONTEXT_W-1:0] length_context;
  logic [15:0]          length_base;       // inner length plus pad and the 18 trailer bytes
  logic [15:0]          length_outer [4];  // outer length for each format, indexed by {IPV6, NATT}

  always_ff @(posedge clk) begin
    if (rst)
      length_valid <= 1'b0;
    else
      length_valid <= start_i;
  end

  // The pad brings the inner length plus 2 up to a multiple of 4, so every length below is counted in
  // 4-byte words and needs no adder for the pad.
  logic [13:0] length_words;
  logic        round_up;

  assign length_words = length_i[15:2];
  assign round_up = length_i[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (start_i) begin
      length_context <= context_i;
      length_base <= {length_words + 14'd5 + 14'(round_up), 2'd0};
      length_outer[0] <= {length_words + 14'd14 + 14'(round_up), 2'd0};
      length_outer[1] <= {length_words + 14'd16 + 14'(round_up), 2'd0};
      length_outer[2] <= {length_words + 14'd19 + 14'(round_up), 2'd0};
      length_outer[3] <= {length_words + 14'd21 + 14'(round_up), 2'd0};
    end
  end

  // TEMPLATE STAGE
  logic [7:0]  tmpl_byte [48];
  logic [1:0]  format;
  logic [6:0]  header_count;
  logic [18:0] template_sum;

  always_comb begin
    for (int k = 0; k < 48; k++)
      tmpl_byte[k] = tmpl_rd_data_i[8 * k +: 8];
  end

  assign format = {tmpl_byte[5][FLAG_IPV6], tmpl_byte[5][FLAG_NATT]};

  always_comb begin
    case (format)
      2'b00:   header_count = 7'd36;
      2'b01:   header_count = 7'd44;
      2'b10:   header_count = 7'd56;
      default: header_count = 7'd64;
    endcase
  end

  // IPv4 header words that come from the template, summed ahead of the checksum
  always_comb begin
    template_sum = '0;
    for (int w = 0; w < 10; w++)
      if (w != 1 && w != 2 && w != 5)
        template_sum = template_sum + 19'({tmpl_byte[2 * w], tmpl_byte[2 * w + 1]});
  end

  logic                 fill_valid;
  logic [CONTEXT_W-1:0] fill_context;
  logic [7:0]           fill_tmpl [48];
  logic                 fill_ipv6;
  logic                 fill_natt;
  logic                 fill_sa_invalid;
  logic [6:0]           fill_count;
  logic [15:0]          fill_length;
  logic [15:0]          fill_sum;          // template words and total length, folded
  logic [19:0]          base_sum;
  logic [16:0]          base_fold;
  logic [15:0]          base_fold_carry;
  logic                 fill_short;
  logic [15:0]          fill_length_next;
  logic [10:0]          segments_most;
  logic [10:0]          segments_real;

  // The IPv4 lengths were added a cycle earlier, so the sum here is one carry-save tree and two short adds.
  assign fill_length_next = length_outer[format];
  assign base_sum = 20'(template_sum) + 20'(length_outer[{1'b0, format[0]}]);
  // End-around carry: both sums are formed and the carry out of the first picks one.
  assign base_fold = 17'(base_sum[15:0]) + 17'(base_sum[19:16]);
  assign base_fold_carry = base_sum[15:0] + 16'(base_sum[19:16]) + 16'd1;
  assign segments_most = 11'((17'(length_base) + 17'd127) >> 6);
  assign segments_real = 11'((17'(fill_length_next) + 17'd63) >> 6);

  always_ff @(posedge clk) begin
    if (rst)
      fill_valid <= 1'b0;
    else
      fill_valid <= length_valid;
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      fill_context <= length_context;
      fill_tmpl <= tmpl_byte;
      fill_ipv6 <= tmpl_byte[5][FLAG_IPV6];
      fill_natt <= tmpl_byte[5][FLAG_NATT];
      fill_sa_invalid <= ~tmpl_byte[5][FLAG_VALID];
      fill_count <= header_count;
      fill_length <= fill_length_next;
      fill_sum <= base_fold[16] ? base_fold_carry : base_fold[15:0];
      fill_short <= segments_most != segments_real;
    end
  end

  // FIELD FILL
  logic [15:0] udp_length;
  logic [15:0] ipv6_length;
  logic [7:0]  header [64];

  assign ipv6_length = fill_length - 16'd40;
  assign udp_length = fill_ipv6 ? ipv6_length : fill_length - 16'd20;

  always_comb begin
    for (int k = 0; k < 48; k++)
      header[k] = fill_tmpl[k];
    for (int k = 48; k < 64; k++)
      header[k] = 8'd0;

    if (!fill_ipv6) begin
      {header[2], header[3]} = fill_length;
      {header[4], header[5]} = seq_i[15:0];
      // The ingress adds the identification and inverts as the header leaves its slot, to keep that
      // adder off the path from the sequence pipe.
      {header[10], header[11]} = fill_sum;
      if (!fill_natt) begin
        {header[20], header[21], header[22], header[23]} = {fill_tmpl[44], fill_tmpl[45], fill_tmpl[46], fill_tmpl[47]};
        {header[24], header[25], header[26], header[27]} = seq_i[31:0];
        {header[28], header[29], header[30], header[31], header[32], header[33], header[34], header[35]} = seq_i;
      end else begin
        {header[24], header[25]} = udp_length;
        {header[26], header[27]} = 16'd0;
        {header[28], header[29], header[30], header[31]} = {fill_tmpl[44], fill_tmpl[45], fill_tmpl[46], fill_tmpl[47]};
        {header[32], header[33], header[34], header[35]} = seq_i[31:0];
        {header[36], header[37], header[38], header[39], header[40], header[41], header[42], header[43]} = seq_i;
      end
    end else begin
      {header[4], header[5]} = ipv6_length;
      if (!fill_natt) begin
        {header[40], header[41], header[42], header[43]} = {fill_tmpl[44], fill_tmpl[45], fill_tmpl[46], fill_tmpl[47]};
        {header[44], header[45], header[46], header[47]} = seq_i[31:0];
        {header[48], header[49], header[50], header[51], header[52], header[53], header[54], header[55]} = seq_i;
      end else begin
        {header[44], header[45]} = udp_length;
        {header[46], header[47]} = 16'd0;
        {header[48], header[49], header[50], header[51]} = {fill_tmpl[44], fill_tmpl[45], fill_tmpl[46], fill_tmpl[47]};
        {header[52], header[53], header[54], header[55]} = seq_i[31:0];
        {header[56], header[57], header[58], header[59], header[60], header[61], header[62], header[63]} = seq_i;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    for (int k = 0; k < 64; k++)
      header_data_o[8 * k +: 8] = header[k];
  end

  assign header_valid_o = fill_valid;
  assign header_context_o = fill_context;
  assign header_count_o = fill_count;
  assign header_ipv4_o = ~fill_ipv6;
  assign header_length_o = fill_length;
  assign header_sa_invalid_o = fill_sa_invalid;
  assign header_short_o = fill_short;

endmodule
