// Encap ingress: fab_in port register, length normalization, packet contexts and the payload buffer.
module enc_ingress import saki_pkg::*; #(
  parameter int CONTEXT_W = $clog2(CONTEXTS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 open_i,
  input  logic                 load_hold_i,

  input  logic                 fab_in_tvalid,
  output logic                 fab_in_tready,
  input  logic [511:0]         fab_in_tdata,
  input  logic                 fab_in_tsop,
  input  logic                 fab_in_tlast,
  input  logic [7:0]           fab_in_tsa,
  input  logic [15:0]          fab_in_tlen,

  output logic                 issue_valid_o,    // template and sequence read
  output logic [7:0]           issue_sa_o,

  output logic                 start_o,          // first segment in the port register
  output logic [15:0]          start_length_o,
  output logic [CONTEXT_W-1:0] start_context_o,

  input  logic                 header_valid_i,
  input  logic [CONTEXT_W-1:0] header_context_i,
  input  logic [511:0]         header_data_i,
  input  logic [6:0]           header_count_i,
  input  logic                 header_ipv4_i,    // checksum field still to be finished
  input  logic [15:0]          header_length_i,
  input  logic                 header_sa_invalid_i,
  input  logic                 header_short_i,   // one output segment fewer than assumed at acceptance
  input  logic                 segment_sent_i,   // one cry_out segment transferred

  output logic                 beat_valid_o,
  input  logic                 beat_ready_i,
  output logic [511:0]         beat_data_o,
  output logic [6:0]           beat_count_o,
  output logic [511:0]         beat_head_data_o,  // header bytes ahead of the first payload beat
  output logic [5:0]           beat_head_count_o,
  output logic                 beat_first_o,
  output logic                 beat_last_o,
  output logic [CONTEXT_W-1:0] beat_context_o,
  output logic [1:0]           beat_pad_o,

  input  logic [CONTEXT_W-1:0] read_context_i,
  output logic [7:0]           read_sa_o,
  output logic [15:0]          read_length_o,
  output logic [7:0]           read_next_header_o,
  output logic [3:0]           read_exception_o,
  input  logic                 release_i,        // trailer took the last beat of the oldest context

  output logic                 busy_o,
  output logic                 in_packet_o,
  output logic                 drop_seg_o
);

  localparam int PAYLOAD_DEPTH = 6;
  localparam int PAYLOAD_W = $clog2(PAYLOAD_DEPTH);
  localparam int HEADER_SLOTS = 2;
  localparam int SLOT_W = $clog2(HEADER_SLOTS);
  localparam int PACE_LIMIT = 5;
  localparam int OUTPUT_LIMIT = 12;
  localparam int FIRST_LATENCY = 6;   // cycles from the port register to the first cry_out segment

  typedef enum logic [1:0] {OUTSIDE, INSIDE, DROPPING, FILLING} mode_t;
  typedef enum logic [1:0] {CLASS_FIRST, CLASS_PAYLOAD, CLASS_DROP} class_t;

  // PORT REGISTER
  logic         tready_q;
  logic         first_possible_q;
  logic         transfer;
  logic         port_valid;
  class_t       port_class;
  logic [511:0] port_data;
  logic         port_last;
  logic [7:0]   port_sa;
  logic [15:0]  port_len;
  logic [9:0]   port_segments;        // inner segments, at least one
  logic [9:0]   in_segments;
  logic [1:0]   in_pad;
  logic [11:0]  in_segments_out;      // output segments with a 64-byte header
  mode_t        mode;
  mode_t        mode_next;

  // open_i also acts here at once, because the registered tready is stale after the
  // root gate has held it through a CTRL write or a drain.
  assign fab_in_tready = tready_q & ~rst & ~((load_hold_i | ~open_i) & first_possible_q);

  // A declared length of 0 still makes one segment.
  assign in_segments = (fab_in_tlen == 16'd0) ? 10'd1 : 10'((17'(fab_in_tlen) + 17'd63) >> 6);
  assign in_pad = 2'd2 - fab_in_tlen[1:0];
  assign in_segments_out = 12'((17'(fab_in_tlen) + 17'(in_pad) + 17'd145) >> 6);
  assign transfer = fab_in_tvalid & fab_in_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      issue_valid_o <= 1'b0;
    end else begin
      port_valid <= transfer;
      issue_valid_o <= transfer & fab_in_tsop & (mode_next == OUTSIDE);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_data <= fab_in_tdata;
      port_last <= fab_in_tlast;
      port_sa <= fab_in_tsa;
      port_len <= fab_in_tlen;
      port_segments <= in_segments;
      issue_sa_o <= fab_in_tsa;
      if (mode_next == OUTSIDE)
        port_class <= fab_in_tsop ? CLASS_FIRST : CLASS_DROP;
      else if (mode_next == INSIDE)
        port_class <= CLASS_PAYLOAD;
      else
        port_class <= CLASS_DROP;
    end
  end

  // LENGTH NORMALIZATION
  logic [9:0]  seg_left;        // segments still expected, or still to fill
  logic [9:0]  seg_left_next;
  logic [6:0]  last_count;      // bytes in the packet's last segment
  logic [6:0]  last_count_next;
  logic [6:0]  port_last_count;
  logic        is_first;
  logic        is_payload;
  logic        is_drop;
  logic        filling;
  logic        write_now;
  logic        write_last;
  logic [6:0]  write_count;
  logic        length_error_now;
  logic        payload_full;

  assign is_first = port_valid & (port_class == CLASS_FIRST);
  assign is_payload = port_valid & (port_class == CLASS_PAYLOAD);
  assign is_drop = port_valid & (port_class == CLASS_DROP);
  assign filling = (mode == FILLING) & ~payload_full;

  assign port_last_count = (port_len == 16'd0) ? 7'd0 : (port_len[5:0] == 6'd0) ? 7'd64 : {1'b0, port_len[5:0]};

  always_comb begin
    mode_next = mode;
    seg_left_next = seg_left;
    last_count_next = last_count;
    write_now = 1'b0;
    write_last = 1'b0;
    write_count = 7'd64;
    length_error_now = 1'b0;

    if (is_first) begin
      write_now = 1'b1;
      last_count_next = port_last_count;
      write_last = (port_segments == 10'd1);
      write_count = write_last ? port_last_count : 7'd64;
      seg_left_next = port_segments - 10'd1;
      length_error_now = (port_len == 16'd0) | (write_last ^ port_last);
      if (write_last)
        mode_next = port_last ? OUTSIDE : DROPPING;
      else
        mode_next = port_last ? FILLING : INSIDE;
    end else if (is_payload) begin
      write_now = 1'b1;
      write_last = (seg_left == 10'd1);
      write_count = write_last ? last_count : 7'd64;
      seg_left_next = seg_left - 10'd1;
      length_error_now = write_last ^ port_last;
      if (write_last)
        mode_next = port_last ? OUTSIDE : DROPPING;
      else
        mode_next = port_last ? FILLING : INSIDE;
    end else if (is_drop) begin
      if (mode == DROPPING && port_last)
        mode_next = OUTSIDE;
    end else if (filling) begin
      write_now = 1'b1;
      write_last = (seg_left == 10'd1);
      write_count = write_last ? last_count : 7'd64;
      seg_left_next = seg_left - 10'd1;
      if (write_last)
        mode_next = OUTSIDE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= OUTSIDE;
      drop_seg_o <= 1'b0;
    end else begin
      mode <= mode_next;
      drop_seg_o <= is_drop;
    end
  end

  always_ff @(posedge clk) begin
    seg_left <= seg_left_next;
    last_count <= last_count_next;
  end

  // PACKET CONTEXTS
  logic [511:0]         slot_header [HEADER_SLOTS];
  logic [6:0]           slot_count [HEADER_SLOTS];
  logic [HEADER_SLOTS-1:0] slot_ipv4;
  logic [SLOT_W-1:0]    slot_write;
  logic [SLOT_W-1:0]    slot_read;
  logic [CONTEXTS-1:0]  context_ready;            // header built, not yet sent to the realigner
  logic [7:0]           context_sa [CONTEXTS];
  logic [15:0]          context_length [CONTEXTS];
  logic [1:0]           context_pad [CONTEXTS];
  logic [7:0]           context_next_header [CONTEXTS];
  logic [CONTEXTS-1:0]  context_sa_invalid;
  logic [CONTEXTS-1:0]  context_bad_version;
  logic [CONTEXTS-1:0]  context_length_error;
  logic [CONTEXT_W-1:0] alloc_pointer;
  logic [CONTEXT_W-1:0] header_pointer;
  logic [CONTEXT_W-1:0] current_context;          // packet now arriving
  logic [CONTEXT_W:0]   contexts_used;
  logic [CONTEXT_W:0]   headers_pending;
  logic                 take_header;
  logic [3:0]           port_version;
  logic [1:0]           port_pad;
  logic [7:0]           port_next_header;

  assign port_version = port_data[7:4];
  assign port_pad = 2'd2 - port_len[1:0];

  always_comb begin
    if (port_len != 16'd0 && port_version == 4'd4)
      port_next_header = NH_IPV4;
    else if (port_len != 16'd0 && port_version == 4'd6)
      port_next_header = NH_IPV6;
    else
      port_next_header = NH_NONE;
  end

  always_ff @(posedge clk) begin
    if (is_first) begin
      context_sa[alloc_pointer] <= port_sa;
      context_pad[alloc_pointer] <= port_pad;
      context_next_header[alloc_pointer] <= port_next_header;
      context_bad_version[alloc_pointer] <= (port_next_header == NH_NONE);
      current_context <= alloc_pointer;
    end
    if (header_valid_i) begin
      slot_header[slot_write] <= header_data_i;
      slot_count[slot_write] <= header_count_i;
      slot_ipv4[slot_write] <= header_ipv4_i;
      context_length[header_context_i] <= header_length_i;
      context_sa_invalid[header_context_i] <= header_sa_invalid_i;
    end
  end

  always_ff @(posedge clk) begin
    if (is_first)
      context_length_error[alloc_pointer] <= length_error_now;
    else if (length_error_now)
      context_length_error[current_context] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_ready <= '0;
      alloc_pointer <= '0;
      header_pointer <= '0;
      contexts_used <= '0;
      headers_pending <= '0;
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      if (header_valid_i)
        slot_write <= slot_write + SLOT_W'(1);
      if (take_header)
        slot_read <= slot_read + SLOT_W'(1);
      if (header_valid_i)
        context_ready[header_context_i] <= 1'b1;
      if (take_header)
        context_ready[header_pointer] <= 1'b0;
      if (is_first)
        alloc_pointer <= CONTEXT_W'((32'(alloc_pointer) + 1) % CONTEXTS);
      if (take_header)
        header_pointer <= CONTEXT_W'((32'(header_pointer) + 1) % CONTEXTS);
      contexts_used <= contexts_used + (CONTEXT_W + 1)'(is_first) - (CONTEXT_W + 1)'(release_i);
      headers_pending <= headers_pending + (CONTEXT_W + 1)'(is_first) - (CONTEXT_W + 1)'(take_header);
    end
  end

  assign start_o = is_first;
  assign start_length_o = port_len;
  assign start_context_o = alloc_pointer;

  // PAYLOAD BUFFER
  logic [511:0]         payload_data [PAYLOAD_DEPTH];
  logic [6:0]           payload_count [PAYLOAD_DEPTH];
  logic [PAYLOAD_DEPTH-1:0] payload_last;
  logic [PAYLOAD_W-1:0] write_pointer;
  logic [PAYLOAD_W-1:0] read_pointer;
  logic [PAYLOAD_W:0]   payload_used;
  logic                 take_payload;
  logic                 next_is_header;

  assign payload_full = (payload_used == (PAYLOAD_W + 1)'(PAYLOAD_DEPTH));

  // Filled segments are written as zeros from the cleared port data.
  always_ff @(posedge clk) begin
    if (write_now) begin
      payload_data[write_pointer] <= port_data & {512{mode != FILLING}};
      payload_count[write_pointer] <= write_count;
      payload_last[write_pointer] <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      payload_used <= '0;
      next_is_header <= 1'b1;
    end else begin
      if (write_now)
        write_pointer <= PAYLOAD_W'((32'(write_pointer) + 1) % PAYLOAD_DEPTH);
      if (take_payload)
        read_pointer <= PAYLOAD_W'((32'(read_pointer) + 1) % PAYLOAD_DEPTH);
      payload_used <= payload_used + (PAYLOAD_W + 1)'(write_now) - (PAYLOAD_W + 1)'(take_payload);
      if (take_payload && head_last)
        next_is_header <= 1'b1;
      else if (take_header)
        next_is_header <= 1'b0;
    end
  end

  // REALIGNER FEED
  logic [511:0] head_data;
  logic [6:0]   head_count;
  logic         head_last;

  always_comb begin
    head_data = '0;
    head_count = '0;
    head_last = 1'b0;
    for (int i = 0; i < PAYLOAD_DEPTH; i++) begin
      if (read_pointer == PAYLOAD_W'(i)) begin
        head_data = head_data | payload_data[i];
        head_count = head_count | payload_count[i];
        head_last = head_last | payload_last[i];
      end
    end
  end

  // IPV4 CHECKSUM
  // The slot holds the sum of the other header words in the checksum field. The identification is added
  // and the result inverted here, once for each slot, so the slot select comes after the adders.
  logic [15:0]  slot_checksum [HEADER_SLOTS];
  logic [511:0] head_header;

  for (genvar i = 0; i < HEADER_SLOTS; i++) begin : g_checksum
    logic [15:0] partial_sum;
    logic [15:0] identification;
    logic [16:0] sum;
    logic [15:0] sum_carry;

    assign partial_sum = {slot_header[i][87:80], slot_header[i][95:88]};
    assign identification = {slot_header[i][39:32], slot_header[i][47:40]};
    assign sum = 17'(partial_sum) + 17'(identification);
    assign sum_carry = partial_sum + identification + 16'd1;
    assign slot_checksum[i] = ~(sum[16] ? sum_carry : sum[15:0]);
  end

  always_comb begin
    head_header = slot_header[slot_read];
    if (slot_ipv4[slot_read])
      head_header[95:80] = {slot_checksum[slot_read][7:0], slot_checksum[slot_read][15:8]};
  end

  // A header shorter than 64 bytes rides on the first payload beat, and a full one goes as a beat of its own.
  logic header_apart;

  assign header_apart = slot_count[slot_read][6];
  assign beat_valid_o = next_is_header ? context_ready[header_pointer] & (header_apart | (payload_used != '0))
                                       : (payload_used != '0);
  assign beat_data_o = (next_is_header & header_apart) ? slot_header[slot_read] : head_data;
  assign beat_count_o = (next_is_header & header_apart) ? 7'd64 : head_count;
  assign beat_head_data_o = head_header;
  assign beat_head_count_o = slot_count[slot_read][5:0];
  assign beat_first_o = next_is_header;
  assign beat_last_o = ~(next_is_header & header_apart) & head_last;
  assign beat_context_o = header_pointer;
  assign beat_pad_o = context_pad[header_pointer];
  assign take_header = beat_valid_o & beat_ready_i & next_is_header;
  assign take_payload = beat_valid_o & beat_ready_i & ~(next_is_header & header_apart);

  // CONTEXT READ FOR THE TRAILER
  always_comb begin
    read_sa_o = context_sa[read_context_i];
    read_length_o = context_length[read_context_i];
    read_next_header_o = context_next_header[read_context_i];
    if (context_length_error[read_context_i])
      read_exception_o = EXC_LENGTH;
    else if (context_sa_invalid[read_context_i])
      read_exception_o = EXC_SA_INVALID;
    else if (context_bad_version[read_context_i])
      read_exception_o = EXC_INNER_VERSION;
    else
      read_exception_o = EXC_NONE;
  end

  // OUTPUT BACKLOG
  // Segments still to leave on cry_out, and the cycles until the path would be empty if cry_out never
  // stalled. A packet costs its output segments, which are never fewer than its realigner beats. Until the
  // builder knows the format, the header is taken to be 64 bytes.
  logic        pace_first;        // copy of is_first for the counters below
  logic [11:0] pace_segments;     // output segments of that packet, else 0
  logic [11:0] output_backlog;
  logic [11:0] output_horizon;
  logic [11:0] output_horizon_next;
  logic [11:0] horizon_left;
  logic [11:0] horizon_floor;
  logic        pace_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_first <= 1'b0;
      pace_segments <= '0;
    end else begin
      pace_first <= transfer & fab_in_tsop & (mode_next == OUTSIDE);
      pace_segments <= (transfer && fab_in_tsop && mode_next == OUTSIDE) ? in_segments_out : 12'd0;
    end
  end

  assign pace_short = header_valid_i & header_short_i;
  assign horizon_left = (output_horizon == '0) ? 12'd0 : output_horizon - 12'd1;
  assign horizon_floor = (output_horizon > 12'(FIRST_LATENCY + 1)) ? horizon_left : 12'(FIRST_LATENCY);

  always_comb begin
    output_horizon_next = horizon_left - {11'd0, pace_short & (horizon_left != '0)};
    if (pace_first)
      output_horizon_next = horizon_floor + pace_segments;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_backlog <= '0;
      output_horizon <= '0;
    end else begin
      output_backlog <= output_backlog + pace_segments - 12'(pace_short) - 12'(segment_sent_i);
      output_horizon <= output_horizon_next;
    end
  end

  // ACCEPTANCE AND PACING
  // The next transfer's state is predicted from this cycle's transfer so that tready can be a register.
  // The occupancies are summed without this cycle's takes and releases, which come late from the
  // realigner and trailer, and each limit is then tested for the few ways those can fall.
  mode_t              mode_predicted;
  logic [4:0]         payload_early;
  logic [4:0]         contexts_early;
  logic [4:0]         headers_early;
  logic [5:0]         backlog_early;
  logic               room_for_payload;
  logic               room_for_first;
  logic               room_for_context;
  logic               room_for_header;
  logic               backlog_ok;
  logic               pace_ok;
  logic               tready_next;

  assign payload_early = 5'(payload_used) + 5'(write_now) + 5'(transfer);
  assign contexts_early = 5'(contexts_used) + 5'(is_first) + 5'(transfer);
  assign headers_early = 5'(headers_pending) + 5'(is_first) + 5'(transfer);
  assign backlog_early = 6'(payload_used) + 6'(write_now) + 6'(headers_pending) + 6'(is_first) + 6'(transfer) + 6'(transfer);

  always_comb begin
    mode_predicted = mode_next;
    if (transfer) begin
      case (mode_next)
        OUTSIDE:
          if (fab_in_tsop) begin
            if (fab_in_tlen <= 16'd64)
              mode_predicted = fab_in_tlast ? OUTSIDE : DROPPING;
            else
              mode_predicted = fab_in_tlast ? FILLING : INSIDE;
          end
        INSIDE:
          if (seg_left_next == 10'd1)
            mode_predicted = fab_in_tlast ? OUTSIDE : DROPPING;
          else
            mode_predicted = fab_in_tlast ? FILLING : INSIDE;
        DROPPING:
          mode_predicted = fab_in_tlast ? OUTSIDE : DROPPING;
        default:
          mode_predicted = mode_next;
      endcase
    end
  end

  assign room_for_payload = (32'(payload_early) < PAYLOAD_DEPTH)
                          | (take_payload & (32'(payload_early) == PAYLOAD_DEPTH));
  assign room_for_context = (32'(contexts_early) < CONTEXTS) | (release_i & (32'(contexts_early) == CONTEXTS));
  assign room_for_header = (32'(headers_early) < HEADER_SLOTS) | (take_header & (32'(headers_early) == HEADER_SLOTS));
  assign room_for_first = room_for_context & room_for_header;
  assign backlog_ok = (32'(backlog_early) <= PACE_LIMIT)
                    | ((take_payload | take_header) & (32'(backlog_early) == PACE_LIMIT + 1))
                    | (take_payload & take_header & (32'(backlog_early) == PACE_LIMIT + 2));
  // The output wait comes from last cycle's registers, and a first segment now in the port register
  // holds off the next one for a cycle, to keep the 12-bit sums out of the tready path.
  logic [11:0] output_wait;

  assign output_wait = (output_horizon > output_backlog) ? output_horizon : output_backlog;
  assign pace_ok = backlog_ok & ~is_first & (32'(output_wait) + 3 * 32'(transfer) <= OUTPUT_LIMIT);

  always_comb begin
    case (mode_predicted)
      OUTSIDE:  tready_next = open_i & room_for_payload & room_for_first & pace_ok;
      INSIDE:   tready_next = room_for_payload;
      DROPPING: tready_next = 1'b1;
      default:  tready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      first_possible_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      first_possible_q <= (mode_predicted == OUTSIDE);
    end
  end

  // STATUS
  assign busy_o = port_valid | (mode != OUTSIDE) | (contexts_used != '0);
  assign in_packet_o = port_valid | (mode != OUTSIDE);

endmodule
