// ESP trailer insertion and the cry_out port register.
module trailer_add import saki_pkg::*; #(
  parameter int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 por,

  input  logic                 beat_valid_i,
  output logic                 beat_ready_o,
  input  logic [511:0]         beat_data_i,
  input  logic [6:0]           beat_count_i,
  input  logic                 beat_first_i,
  input  logic                 beat_last_i,
  input  logic [CONTEXT_W-1:0] beat_context_i,
  input  logic [1:0]           beat_pad_i,

  output logic [CONTEXT_W-1:0] read_context_o,
  input  logic [7:0]           read_sa_i,
  input  logic [15:0]          read_length_i,
  input  logic [7:0]           read_next_header_i,
  input  logic [3:0]           read_exception_i,
  output logic                 release_o,

  output logic                 cry_out_tvalid,
  input  logic                 cry_out_tready,
  output logic [511:0]         cry_out_tdata,
  output logic [63:0]          cry_out_tkeep,
  output logic                 cry_out_tsop,
  output logic                 cry_out_tlast,
  output logic [7:0]           cry_out_tsa,
  output logic [15:0]          cry_out_tlen,
  output logic [3:0]           cry_out_texc,

  output logic                 busy_o,
  output logic                 segment_sent_o,
  output logic                 pkt_done_o,
  output logic [3:0]           pkt_exc_o
);

  // SOURCE SELECT
  logic        skid_valid;
  logic        extra_pending;       // trailer spills into one more segment
  logic [7:0]  extra_start;         // first pad byte position in the spill segment, signed
  logic [63:0] extra_keep;
  logic [1:0]  extra_pad;
  logic [7:0]  extra_next_header;
  logic [3:0]  extra_exception;
  logic [7:0]  extra_sa;
  logic [15:0] extra_length;
  logic        abort_open;          // cry_out is inside a packet, cleared only by power-on reset
  logic        fresh;               // first cycle after a core reset
  logic        closing_due;
  logic        can_push;
  logic        push_beat;
  logic        push_extra;
  logic        push_close;
  logic        push;

  assign closing_due = fresh & abort_open;
  assign can_push = ~skid_valid;
  assign beat_ready_o = can_push & ~extra_pending & ~closing_due;
  assign push_beat = beat_valid_i & beat_ready_o;
  assign push_extra = can_push & extra_pending & ~closing_due;
  assign push_close = can_push & closing_due;
  assign push = push_beat | push_extra | push_close;

  assign read_context_o = beat_context_i;
  assign release_o = push_beat & beat_last_i;

  // TRAILER BYTES
  // Positions are taken relative to the segment start, so the spill segment uses the same decoders.
  // The segment is formed from the source flags alone, not from the push strobes, to keep skid_valid
  // and cry_out_tready off the byte-enable decoders. The spill segment's start and enables are stored
  // when its beat passes.
  logic       from_beat;
  logic [1:0] pad;
  logic [7:0] next_header;
  logic       trailer_on;
  logic [7:0] start;          // first pad byte position, signed
  logic [7:0] beat_total;     // data and trailer bytes counted from the beat's start
  logic       overflow;
  logic [63:0] at_pad [3];
  logic [63:0] at_pad_length;
  logic [63:0] at_next_header;
  logic [511:0] trailer;

  assign from_beat = ~extra_pending & ~closing_due;
  assign pad = extra_pending ? extra_pad : beat_pad_i;
  assign next_header = extra_pending ? extra_next_header : read_next_header_i;
  assign trailer_on = ~closing_due & (extra_pending | beat_last_i);
  assign start = extra_pending ? extra_start : 8'(beat_count_i);
  assign beat_total = 8'(beat_count_i) + 8'(beat_pad_i) + 8'd18;
  assign overflow = beat_total > 8'd64;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      for (int k = 0; k < 3; k++)
        at_pad[k][p] = trailer_on && (start + 8'(k) == 8'(p)) && (k < int'(pad));
      at_pad_length[p] = trailer_on && (start + 8'(pad) == 8'(p));
      at_next_header[p] = trailer_on && (start + 8'(pad) + 8'd1 == 8'(p));
    end
  end

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      trailer[8 * p +: 8] = ({8{at_next_header[p]}} & next_header)
                          | ({8{at_pad_length[p]}} & 8'(pad))
                          | ({8{at_pad[0][p]}} & 8'd1)
                          | ({8{at_pad[1][p]}} & 8'd2)
                          | ({8{at_pad[2][p]}} & 8'd3);
    end
  end

  // SEGMENT TO PUSH
  logic [511:0] push_data;
  logic [63:0]  push_keep;
  logic         push_first;
  logic         push_last;
  logic [7:0]   push_sa;
  logic [15:0]  push_length;
  logic [3:0]   push_exception;
  logic [63:0]  beat_keep;

  always_comb begin
    for (int p = 0; p < 64; p++)
      beat_keep[p] = ~beat_last_i | overflow | (8'(p) < beat_total);
  end

  always_comb begin
    push_data = ({512{from_beat}} & beat_data_i) | trailer;
    push_keep = {64{~closing_due}} & (extra_pending ? extra_keep : beat_keep);
    push_first = from_beat & beat_first_i;
    push_last = closing_due | extra_pending | (beat_last_i & ~overflow);
    if (closing_due) begin
      push_sa = 8'd0;
      push_length = 16'd0;
      push_exception = EXC_ABORTED;
    end else if (extra_pending) begin
      push_sa = extra_sa;
      push_length = extra_length;
      push_exception = extra_exception;
    end else begin
      push_sa = read_sa_i;
      push_length = read_length_i;
      push_exception = (beat_last_i & ~overflow) ? read_exception_i : EXC_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      extra_pending <= 1'b0;
    else if (push_beat & beat_last_i & overflow)
      extra_pending <= 1'b1;
    else if (push_extra)
      extra_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push_beat & beat_last_i) begin
      extra_start <= 8'(beat_count_i) - 8'd64;
      for (int p = 0; p < 64; p++)
        extra_keep[p] <= 8'(p) < beat_total - 8'd64;
      extra_pad <= beat_pad_i;
      extra_next_header <= read_next_header_i;
      extra_exception <= read_exception_i;
      extra_sa <= read_sa_i;
      extra_length <= read_length_i;
    end
  end

  // OUTPUT QUEUE
  // A skid register behind the port register keeps cry_out_tready off the realigner enables.
  logic         out_valid;
  logic         pop;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_first;
  logic         skid_last;
  logic [7:0]   skid_sa;
  logic [15:0]  skid_length;
  logic [3:0]   skid_exception;
  logic         out_free;

  assign pop = out_valid & ~rst & cry_out_tready;
  assign out_free = ~out_valid | cry_out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
      skid_valid <= skid_valid & push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || push)) begin
      cry_out_tdata <= skid_valid ? skid_data : push_data;
      cry_out_tkeep <= skid_valid ? skid_keep : push_keep;
      cry_out_tsa <= skid_valid ? skid_sa : push_sa;
      cry_out_tlen <= skid_valid ? skid_length : push_length;
    end
  end

  // The framing outputs are known from reset on, even before the first segment.
  always_ff @(posedge clk) begin
    if (rst) begin
      cry_out_tsop <= 1'b0;
      cry_out_tlast <= 1'b0;
      cry_out_texc <= '0;
    end else if (out_free && (skid_valid || push)) begin
      cry_out_tsop <= skid_valid ? skid_first : push_first;
      cry_out_tlast <= skid_valid ? skid_last : push_last;
      cry_out_texc <= skid_valid ? skid_exception : push_exception;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (skid_valid || !out_free)) begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_first <= push_first;
      skid_last <= push_last;
      skid_sa <= push_sa;
      skid_length <= push_length;
      skid_exception <= push_exception;
    end
  end

  assign cry_out_tvalid = out_valid & ~rst;

  // ABORT CLOSING SEGMENT
  always_ff @(posedge clk) begin
    if (por)
      abort_open <= 1'b0;
    else if (pop)
      abort_open <= ~cry_out_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fresh <= 1'b1;
    else if (!closing_due || push_close)
      fresh <= 1'b0;
  end

  // EVENTS
  // The closing segment belongs to no packet, so it is left out of the ingress backlog count.
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_done_o <= 1'b0;
      segment_sent_o <= 1'b0;
    end else begin
      pkt_done_o <= pop & cry_out_tlast;
      segment_sent_o <= pop & (cry_out_texc != EXC_ABORTED);
    end
  end

  always_ff @(posedge clk) begin
    pkt_exc_o <= cry_out_texc;
  end

  assign busy_o = out_valid | skid_valid | extra_pending | closing_due;

endmodule
