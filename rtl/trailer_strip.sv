// Decap trailer check and fab_out register that tags each packet's exception on its last segment.
module trailer_strip
  import saki_pkg::*;
#(
  parameter int CONTEXTS = saki_pkg::CONTEXTS,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                por,
  // segment stream
  input  logic                seg_valid_i,
  input  logic [511:0]        seg_data_i,
  input  logic                seg_first_i,
  input  logic                seg_last_i,
  input  logic [9:0]          seg_index_i,
  input  logic [CTX_W-1:0]    seg_ctx_i,
  input  logic [15:0]         seg_last_pad_i,
  input  logic                seg_length_error_i,
  // packet descriptor
  input  logic                desc_valid_i,
  input  logic [CTX_W-1:0]    desc_ctx_i,
  input  logic                desc_early_i,
  input  logic [3:0]          desc_exc_i,
  input  logic                desc_inner_v6_i,
  input  logic [7:0]          desc_pad_length_i,
  input  logic                desc_pad_long_i,
  output logic [CONTEXTS-1:0] done_o,
  // realigned inner bytes
  input  logic                rl_valid_i,
  output logic                rl_ready_o,
  input  logic [511:0]        rl_data_i,
  input  logic [6:0]          rl_count_i,
  input  logic                rl_first_i,
  input  logic                rl_last_i,
  input  logic [CTX_W-1:0]    rl_ctx_i,
  input  logic [7:0]          rl_tsa_i,
  input  logic [15:0]         rl_tlen_i,
  // fab_out
  output logic                fab_out_tvalid,
  input  logic                fab_out_tready,
  output logic [511:0]        fab_out_tdata,
  output logic [63:0]         fab_out_tkeep,
  output logic                fab_out_tsop,
  output logic                fab_out_tlast,
  output logic [7:0]          fab_out_tsa,
  output logic [15:0]         fab_out_tlen,
  output logic [3:0]          fab_out_texc,
  // events
  output logic                ctx_free_o,
  output logic                pkt_done_o,
  output logic [3:0]          pkt_exc_o,
  output logic                out_busy_o
);

  // TRAILER POSITIONS
  // Pad bytes must read 1, 2, ... up to the byte before the pad length. Each
  // lane marks a byte that starts such a run (value 1) or extends it (one
  // more than the byte before), and a carry chain over the lanes tells
  // whether a run reaches the last pad byte. That byte must then equal the
  // pad length, so the check needs no pad length until the end.
  logic [5:0]  last_pad_offset;
  logic        last_pad_here;
  logic        last_pad_next;
  logic [7:0]  previous_byte_q;
  logic [63:0] lane_start;
  logic [63:0] lane_extend;
  logic [511:0] rotate [7];

  assign last_pad_offset = seg_last_pad_i[5:0];
  assign last_pad_here = (seg_index_i == seg_last_pad_i[15:6]);
  assign last_pad_next = (seg_index_i == seg_last_pad_i[15:6] + 10'd1);

  for (genvar k = 0; k < 64; k++) begin : g_lane
    logic [7:0] value;
    logic [7:0] prior;
    logic       beyond;

    assign value = seg_data_i[8 * k +: 8];
    if (k == 0) begin : g_first
      assign prior = previous_byte_q;
    end else begin : g_other
      assign prior = seg_data_i[8 * (k - 1) +: 8];
    end
    assign beyond = last_pad_here & (6'(k) > last_pad_offset);

    assign lane_start[k] = (value == 8'd1) & ~beyond;
    assign lane_extend[k] = beyond | ((value == prior + 8'd1) & ((k != 0) | ~seg_first_i));
  end

  // The three trailer bytes sit at one rotation of the segment, wherever the
  // segment boundary falls between them. The largest step comes first, so
  // that only the bytes still needed pass the later steps.
  assign rotate[0] = seg_data_i;

  for (genvar l = 0; l < 6; l++) begin : g_rotate
    localparam int STEP = 8 * (32 >> l);
    assign rotate[l + 1] = last_pad_offset[5 - l] ? {rotate[l][STEP - 1:0], rotate[l][511:STEP]} : rotate[l];
  end

  always_ff @(posedge clk) begin
    if (seg_valid_i)
      previous_byte_q <= seg_data_i[511:504];
  end

  // STAGE 1
  logic             s1_valid;
  logic             s1_first;
  logic             s1_last;
  logic             s1_here;
  logic             s1_next;
  logic [5:0]       s1_offset;
  logic [63:0]      s1_start;
  logic [63:0]      s1_extend;
  logic [23:0]      s1_window;
  logic [CTX_W-1:0] s1_ctx;
  logic             s1_length_error;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= seg_valid_i;
  end

  always_ff @(posedge clk) begin
    if (seg_valid_i) begin
      s1_first <= seg_first_i;
      s1_last <= seg_last_i;
      s1_here <= last_pad_here;
      s1_next <= last_pad_next;
      s1_offset <= last_pad_offset;
      s1_start <= lane_start;
      s1_extend <= lane_extend;
      s1_window <= rotate[6][23:0];
      s1_ctx <= seg_ctx_i;
      s1_length_error <= seg_length_error_i;
    end
  end

  // STAGE 2
  logic [63:0] tree_start [7];
  logic [63:0] tree_extend [7];
  logic        run_q;
  logic        run_in;
  logic        run_out;
  logic        pad_run_q;
  logic        pad_run;
  logic [7:0]  trailer_q [3];
  logic [7:0]  trailer [3];

  assign tree_start[0] = s1_start;
  assign tree_extend[0] = s1_extend;

  for (genvar l = 0; l < 6; l++) begin : g_tree
    for (genvar i = 0; i < (32 >> l); i++) begin : g_node
      assign tree_start[l + 1][i] = tree_start[l][2 * i + 1] | (tree_extend[l][2 * i + 1] & tree_start[l][2 * i]);
      assign tree_extend[l + 1][i] = tree_extend[l][2 * i + 1] & tree_extend[l][2 * i];
    end
    assign tree_start[l + 1][63:(32 >> l)] = '0;
    assign tree_extend[l + 1][63:(32 >> l)] = '0;
  end

  assign run_in = ~s1_first & run_q;
  assign run_out = tree_start[6][0] | (tree_extend[6][0] & run_in);
  assign pad_run = s1_here ? run_out : pad_run_q;

  for (genvar j = 0; j < 3; j++) begin : g_trailer
    logic take;
    assign take = (int'(s1_offset) + j < 64) ? s1_here : s1_next;
    assign trailer[j] = take ? s1_window[8 * j +: 8] : trailer_q[j];
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      run_q <= run_out;
      pad_run_q <= pad_run;
      for (int j = 0; j < 3; j++)
        trailer_q[j] <= trailer[j];
    end
  end

  // TRAILER RESULT
  logic             result_valid;
  logic [CTX_W-1:0] result_ctx;
  logic             result_length_error;
  logic             result_pad_run;
  logic [7:0]       result_last_pad;
  logic [7:0]       result_pad_length;
  logic [7:0]       result_next_header;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= s1_valid & s1_last;
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_last) begin
      result_ctx <= s1_ctx;
      result_length_error <= s1_length_error;
      result_pad_run <= pad_run;
      result_last_pad <= trailer[0];
      result_pad_length <= trailer[1];
      result_next_header <= trailer[2];
    end
  end

  // PACKET CONTEXTS
  logic [CONTEXTS-1:0] known_q;
  logic [CONTEXTS-1:0] early_q;
  logic [CONTEXTS-1:0] inner_v6_q;
  logic [CONTEXTS-1:0] pad_long_q;
  logic [7:0]          pad_length_q [CONTEXTS];
  logic [3:0]          exc_q [CONTEXTS];

  // A one-segment packet can end before its descriptor is out, so one trailer
  // result waits here for it.
  logic             held_valid;
  logic [CTX_W-1:0] held_ctx;
  logic             held_length_error;
  logic             held_pad_run;
  logic [7:0]       held_last_pad;
  logic [7:0]       held_pad_length;
  logic [7:0]       held_next_header;

  logic             check_valid;
  logic [CTX_W-1:0] check_ctx;
  logic             check_length_error;
  logic             check_pad_run;
  logic [7:0]       check_last_pad;
  logic [7:0]       check_pad_length;
  logic [7:0]       check_next_header;
  logic             check_known;
  logic             check_early;
  logic             check_inner_v6;
  logic             check_pad_long;
  logic [7:0]       check_expected;
  logic             check_now;
  logic [3:0]       check_exc;
  logic [7:0]       check_next_expected;

  assign check_valid = held_valid | result_valid;
  assign check_ctx = held_valid ? held_ctx : result_ctx;
  assign check_length_error = held_valid ? held_length_error : result_length_error;
  assign check_pad_run = held_valid ? held_pad_run : result_pad_run;
  assign check_last_pad = held_valid ? held_last_pad : result_last_pad;
  assign check_pad_length = held_valid ? held_pad_length : result_pad_length;
  assign check_next_header = held_valid ? held_next_header : result_next_header;

  // The descriptor may arrive in the same cycle as the trailer result. Both
  // candidates look up their descriptor side by side to keep the select short.
  logic result_known;
  logic held_known;

  assign result_known = known_q[result_ctx] | (desc_valid_i & (desc_ctx_i == result_ctx));
  assign held_known = known_q[held_ctx] | (desc_valid_i & (desc_ctx_i == held_ctx));
  assign check_known = held_valid ? held_known : result_known;

  always_comb begin
    if (desc_valid_i && desc_ctx_i == check_ctx) begin
      check_early = desc_early_i;
      check_inner_v6 = desc_inner_v6_i;
      check_pad_long = desc_pad_long_i;
      check_expected = desc_pad_length_i;
    end else begin
      check_early = early_q[check_ctx];
      check_inner_v6 = inner_v6_q[check_ctx];
      check_pad_long = pad_long_q[check_ctx];
      check_expected = pad_length_q[check_ctx];
    end
  end

  assign check_now = check_valid & check_known;
  assign check_next_expected = check_inner_v6 ? NH_IPV6 : NH_IPV4;

  always_comb begin
    if (check_length_error)
      check_exc = EXC_LENGTH;
    else if (check_pad_long || check_pad_length != check_expected)
      check_exc = EXC_TRAILER_LENGTH;
    else if (check_pad_length != 8'd0 && !(check_pad_run && check_last_pad == check_pad_length))
      check_exc = EXC_PAD;
    else if (check_next_header != check_next_expected)
      check_exc = EXC_NEXT_HEADER;
    else
      check_exc = EXC_NONE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (result_valid && (held_valid || !check_now)) begin
      held_valid <= 1'b1;
    end else if (check_now) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && (held_valid || !check_now)) begin
      held_ctx <= result_ctx;
      held_length_error <= result_length_error;
      held_pad_run <= result_pad_run;
      held_last_pad <= result_last_pad;
      held_pad_length <= result_pad_length;
      held_next_header <= result_next_header;
    end
  end

  // The outcome is registered once before it reaches the context registers.
  logic             final_valid;
  logic [CTX_W-1:0] final_ctx;
  logic [3:0]       final_exc;

  always_ff @(posedge clk) begin
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= check_now & ~check_early;
  end

  always_ff @(posedge clk) begin
    if (check_now) begin
      final_ctx <= check_ctx;
      final_exc <= check_exc;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        known_q[c] <= 1'b0;
        done_o[c] <= 1'b0;
      end else if (seg_valid_i && seg_first_i && seg_ctx_i == CTX_W'(c)) begin
        known_q[c] <= 1'b0;
        done_o[c] <= 1'b0;
      end else begin
        if (desc_valid_i && desc_ctx_i == CTX_W'(c)) begin
          known_q[c] <= 1'b1;
          if (desc_early_i)
            done_o[c] <= 1'b1;
        end
        if (final_valid && final_ctx == CTX_W'(c))
          done_o[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (desc_valid_i && desc_ctx_i == CTX_W'(c)) begin
        early_q[c] <= desc_early_i;
        inner_v6_q[c] <= desc_inner_v6_i;
        pad_long_q[c] <= desc_pad_long_i;
        pad_length_q[c] <= desc_pad_length_i;
        if (desc_early_i)
          exc_q[c] <= desc_exc_i;
      end
      if (final_valid && final_ctx == CTX_W'(c))
        exc_q[c] <= final_exc;
    end
  end

  // OUTPUT REGISTER
  // The spare register keeps the realigner's ready a register, so fab_out_tready
  // only reaches register enables.
  logic             out_valid_q;
  logic             out_closing_q;
  logic             spare_valid_q;
  logic [511:0]     spare_data_q;
  logic [6:0]       spare_count_q;
  logic             spare_first_q;
  logic             spare_last_q;
  logic [CTX_W-1:0] spare_ctx_q;
  logic [7:0]       spare_tsa_q;
  logic [15:0]      spare_tlen_q;
  logic             after_reset_q;
  logic             abort_q;

  logic             out_free;
  logic             transfer;
  logic             closing;
  logic             out_load;
  logic             spare_load;
  logic [511:0]     next_data;
  logic [6:0]       next_count;
  logic             next_first;
  logic             next_last;
  logic [CTX_W-1:0] next_ctx;
  logic [7:0]       next_tsa;
  logic [15:0]      next_tlen;
  logic [63:0]      next_keep;

  assign rl_ready_o = ~spare_valid_q;
  assign out_free = ~out_valid_q | fab_out_tready;
  assign transfer = out_valid_q & fab_out_tready;
  assign closing = after_reset_q & abort_q;
  assign out_load = out_free & (spare_valid_q | rl_valid_i);
  assign spare_load = rl_valid_i & ~spare_valid_q & ~out_free;

  // The spare register copies the realigner output whenever it is empty, so
  // its enable does not wait for fab_out_tready.

  assign next_data = spare_valid_q ? spare_data_q : rl_data_i;
  assign next_count = spare_valid_q ? spare_count_q : rl_count_i;
  assign next_first = spare_valid_q ? spare_first_q : rl_first_i;
  assign next_last = spare_valid_q ? spare_last_q : rl_last_i;
  assign next_ctx = spare_valid_q ? spare_ctx_q : rl_ctx_i;
  assign next_tsa = spare_valid_q ? spare_tsa_q : rl_tsa_i;
  assign next_tlen = spare_valid_q ? spare_tlen_q : rl_tlen_i;

  for (genvar b = 0; b < 64; b++) begin : g_keep
    assign next_keep[b] = (7'(b) < next_count);
  end

  always_ff @(posedge clk) begin
    if (rst)
      spare_valid_q <= 1'b0;
    else if (spare_load)
      spare_valid_q <= 1'b1;
    else if (out_free)
      spare_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= rl_data_i;
      spare_count_q <= rl_count_i;
      spare_first_q <= rl_first_i;
      spare_last_q <= rl_last_i;
      spare_ctx_q <= rl_ctx_i;
      spare_tsa_q <= rl_tsa_i;
      spare_tlen_q <= rl_tlen_i;
    end
  end

  // Data and keep reset to zero because the closing segment after a core
  // reset is sent from the reset values.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_closing_q <= 1'b0;
      fab_out_tdata <= '0;
      fab_out_tkeep <= '0;
      fab_out_tsop <= 1'b0;
      fab_out_tlast <= 1'b0;
      fab_out_tsa <= '0;
      fab_out_tlen <= '0;
      fab_out_texc <= EXC_NONE;
    end else if (closing) begin
      out_valid_q <= 1'b1;
      out_closing_q <= 1'b1;
      fab_out_tsop <= 1'b0;
      fab_out_tlast <= 1'b1;
      fab_out_texc <= EXC_ABORTED;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      out_closing_q <= 1'b0;
      fab_out_tdata <= next_data;
      fab_out_tkeep <= next_keep;
      fab_out_tsop <= next_first;
      fab_out_tlast <= next_last;
      fab_out_tsa <= next_tsa;
      fab_out_tlen <= next_tlen;
      fab_out_texc <= next_last ? exc_q[next_ctx] : EXC_NONE;
    end else if (fab_out_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign fab_out_tvalid = out_valid_q;

  // ABORT FLAG
  always_ff @(posedge clk) begin
    if (rst)
      after_reset_q <= 1'b1;
    else
      after_reset_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (por)
      abort_q <= 1'b0;
    else if (transfer && !rst)
      abort_q <= ~fab_out_tlast;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_free_o <= 1'b0;
      pkt_done_o <= 1'b0;
      pkt_exc_o <= EXC_NONE;
    end else begin
      ctx_free_o <= transfer & fab_out_tlast & ~out_closing_q;
      pkt_done_o <= transfer & fab_out_tlast;
      pkt_exc_o <= fab_out_texc;
    end
  end

  assign out_busy_o = out_valid_q | spare_valid_q | closing;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(result_valid && held_valid && !check_now))
        else $error("trailer_strip: second trailer result while one waits for its descriptor");
  end

endmodule
