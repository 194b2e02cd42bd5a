// Byte realigner that packs each packet into full 64-byte beats, two cycles from an accepted beat to its output.
module byte_realigner #(
  parameter int USER_W = 32,
  parameter bit PRELOAD = 1'b0    // 1: the head bytes below are used
) (
  input  logic clk, rst,
  input  logic in_valid, output logic in_ready,
  input  logic [511:0] in_data,
  input  logic [5:0] in_lo,       // first valid byte of this beat
  input  logic [6:0] in_count,    // number of valid bytes from in_lo (0..64, in_lo + in_count <= 64)
  input  logic in_first,          // first beat of a packet (the packet's user field is taken here)
  input  logic in_last,           // last beat of a packet (the residual is flushed)
  input  logic [USER_W-1:0] in_user,
  // Head bytes go ahead of the first beat's own bytes, so a short header and a payload beat enter together.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] in_head_data,  // packed from byte 0, read with in_first
  input  logic [5:0] in_head_count,   // number of head bytes (0..63)
  /* verilator lint_on UNUSEDSIGNAL */
  output logic out_valid, input logic out_ready,
  output logic [511:0] out_data,  // packed from byte 0; bytes past out_count are 0
  output logic [6:0] out_count,   // 64 on every beat but the packet's last
  output logic out_first, out_last,
  output logic [USER_W-1:0] out_user  // the packet's user field, on every beat
);

  localparam int LANES = 8;

  // RESIDUAL COUNT LOOP
  logic       accept;
  logic [5:0] residual_count;
  logic [5:0] head_count;
  logic [5:0] start;
  logic [6:0] total;
  logic [5:0] shift;

  assign accept = in_valid & in_ready;
  assign head_count = PRELOAD ? in_head_count : 6'd0;
  assign start = in_first ? head_count : residual_count;
  assign total = {1'b0, start} + in_count;
  assign shift = start - in_lo;

  always_ff @(posedge clk) begin
    if (rst)
      residual_count <= '0;
    else if (accept)
      residual_count <= in_last ? 6'd0 : total[5:0];
  end

  // INPUT STAGE
  logic              stage_valid;
  logic [511:0]      stage_data;
  logic [5:0]        stage_shift [LANES];  // one copy per 64-bit lane group
  logic [5:0]        stage_start;
  logic [6:0]        stage_count;
  logic [5:0]        stage_wrap_count;
  logic              stage_emit;
  logic              stage_trim;           // last beat shorter than 64 bytes
  logic              stage_overflow;       // last beat spills into a second output beat
  logic              stage_spill;          // bytes left over for the residual after an emitted beat
  logic              stage_first;
  logic              stage_last;
  logic [USER_W-1:0] stage_user;
  logic              take_item;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (accept)
      stage_valid <= 1'b1;
    else if (take_item)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_data <= in_data;
      for (int k = 0; k < LANES; k++)
        stage_shift[k] <= shift;
      stage_start <= start;
      stage_count <= (in_last && !total[6]) ? total : 7'd64;
      stage_wrap_count <= total[5:0];
      stage_emit <= total[6] | in_last;
      stage_trim <= in_last & ~total[6];
      stage_overflow <= in_last & total[6] & (total[5:0] != 6'd0);
      stage_spill <= total[6] & (total[5:0] != 6'd0);
      stage_first <= in_first;
      stage_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & in_first)
      stage_user <= in_user;
  end

  logic [511:0] stage_head;

  if (PRELOAD) begin : g_head
    always_ff @(posedge clk) begin
      if (accept & in_first)
        stage_head <= in_head_data;
    end
  end else begin : g_no_head
    assign stage_head = '0;
  end

  assign in_ready = ~stage_valid | take_item;

  // BYTE ROTATION
  // Each level's select for a lane group comes from that group's own copy of the shift, to bound fan-out.
  logic [511:0] rotate_level [7];

  assign rotate_level[0] = stage_data;

  for (genvar l = 0; l < 6; l++) begin : g_level
    for (genvar p = 0; p < 64; p++) begin : g_byte
      localparam int SOURCE = (p + 64 - (1 << l)) % 64;
      assign rotate_level[l + 1][8 * p +: 8] = stage_shift[p / 8][l] ? rotate_level[l][8 * SOURCE +: 8]
                                                                      : rotate_level[l][8 * p +: 8];
    end
  end

  // BYTE MASKS
  // Decoded here from registered counts, beside the rotation, to keep the input stage short.
  logic [63:0] stage_start_mask;  // bytes below start come from the residual
  logic [63:0] stage_end_mask;    // bytes below total mod 64

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      stage_start_mask[p] = p < int'(stage_start);
      stage_end_mask[p] = p < int'(stage_wrap_count);
    end
  end

  // MERGE WITH RESIDUAL
  // A beat that empties the residual may be taken while the flush beat leaves. Its own output beat is
  // then parked in the residual register and sent next cycle like a flush, to avoid a one-cycle bubble.
  logic [511:0]      residual_data;
  logic [511:0]      merged_data;
  logic [511:0]      next_residual;
  logic [6:0]        flush_count;
  logic              flush_first;
  logic              flush_last;
  logic [USER_W-1:0] residual_user;
  logic              flush_pending;
  logic              first_owed;
  logic              out_free;
  logic              do_flush;
  logic              park;
  logic              load_out;

  assign out_free = ~out_valid | out_ready;
  assign do_flush = flush_pending & out_free;
  assign take_item = stage_valid & (flush_pending ? (out_free & ~stage_spill) : (out_free | ~stage_emit));
  assign park = do_flush & stage_valid & ~stage_spill & stage_emit;
  assign load_out = do_flush | (take_item & stage_emit);

  for (genvar p = 0; p < 64; p++) begin : g_merge
    logic [7:0] prefix;
    logic       keep;
    logic       wrap_keep;

    assign prefix = stage_first ? stage_head[8 * p +: 8] : residual_data[8 * p +: 8];
    assign keep = ~stage_trim | stage_end_mask[p];
    assign wrap_keep = ~stage_overflow | stage_end_mask[p];
    assign merged_data[8 * p +: 8] = do_flush ? residual_data[8 * p +: 8]
                                   : stage_start_mask[p] ? prefix
                                   : rotate_level[6][8 * p +: 8] & {8{keep}};
    assign next_residual[8 * p +: 8] = (stage_start_mask[p] & ~stage_spill) ? prefix
                                                                            : rotate_level[6][8 * p +: 8] & {8{keep & wrap_keep}};
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      residual_data <= next_residual;
      residual_user <= stage_user;
    end
  end

  always_ff @(posedge clk) begin
    if (take_item & stage_overflow) begin
      flush_count <= {1'b0, stage_wrap_count};
      flush_first <= 1'b0;
      flush_last <= 1'b1;
    end else if (park) begin
      flush_count <= stage_count;
      flush_first <= stage_first | first_owed;
      flush_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      first_owed <= 1'b0;
    end else begin
      if ((take_item & stage_overflow) | park)
        flush_pending <= 1'b1;
      else if (do_flush)
        flush_pending <= 1'b0;
      if (take_item & stage_emit)
        first_owed <= 1'b0;
      else if (take_item & stage_first)
        first_owed <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (load_out)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (load_out) begin
      out_first <= do_flush ? flush_first : (stage_first | first_owed);
      out_last <= do_flush ? flush_last : (stage_last & ~stage_overflow);
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= merged_data;
      out_count <= do_flush ? flush_count : stage_count;
      out_user <= do_flush ? residual_user : stage_user;
    end
  end

endmodule
