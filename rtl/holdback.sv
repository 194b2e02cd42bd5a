// Decap holdback buffer of 64 segments in two alternating SRAM banks.
module holdback #(
  parameter int CONTEXTS = saki_pkg::CONTEXTS,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  // segment stream
  input  logic                seg_valid_i,
  input  logic [511:0]        seg_data_i,
  output logic [6:0]          used_o,
  // packet descriptor
  input  logic                desc_valid_i,
  input  logic [CTX_W-1:0]    desc_ctx_i,
  input  logic                desc_early_i,
  input  logic [7:0]          desc_tsa_i,
  input  logic [15:0]         desc_inner_length_i,
  input  logic [5:0]          desc_first_lo_i,
  input  logic [6:0]          desc_first_count_i,
  input  logic [15:0]         desc_rest_i,
  input  logic [9:0]          desc_last_index_i,
  input  logic [9:0]          desc_send_index_i,
  input  logic [CONTEXTS-1:0] done_i,
  // realigner input
  output logic                rl_valid_o,
  input  logic                rl_ready_i,
  output logic [511:0]        rl_data_o,
  output logic [5:0]          rl_lo_o,
  output logic [6:0]          rl_count_o,
  output logic                rl_first_o,
  output logic                rl_last_o,
  output logic [CTX_W-1:0]    rl_ctx_o,
  output logic [7:0]          rl_tsa_o,
  output logic [15:0]         rl_tlen_o
);

  // POINTERS
  // Entry e lives in bank e[0] at word e[5:1]. Pointers carry one extra bit
  // so that a full buffer differs from an empty one.
  logic [6:0] write_q;
  logic [6:0] issue_q;
  logic [6:0] pop_q;
  logic       pop;
  logic       jump;                  // reads go on from the next packet
  logic       jump_early;            // the same while the head beat still waits
  logic [6:0] next_packet_entry;

  assign used_o = write_q - pop_q;

  // WRITE AND STAGING
  // A read has the bank first. A write that meets it waits in the staging
  // register, which drains into its bank in a later cycle. When both the
  // staged and the new segment would meet the read, the read yields for one
  // cycle instead.
  logic         stage_valid_q;
  logic [5:0]   stage_entry_q;
  logic [511:0] stage_data_q;
  logic         readable;
  logic         yield;
  logic         read_wanted;
  logic         read_bank;
  logic         stage_drain;
  logic         direct;
  logic         to_stage;
  logic         mem_write;
  logic         mem_bank;
  logic [511:0] mem_data;
  logic         issue;

  assign readable = (issue_q != write_q) & ~(stage_valid_q & (stage_entry_q == issue_q[5:0]));
  assign read_bank = issue_q[0];
  assign yield = readable & stage_valid_q & seg_valid_i & (stage_entry_q[0] == read_bank) & (write_q[0] == read_bank);
  assign read_wanted = readable & ~yield;

  assign stage_drain = stage_valid_q & ~(read_wanted & (stage_entry_q[0] == read_bank));
  assign direct = seg_valid_i & ~stage_drain & ~(read_wanted & (write_q[0] == read_bank));
  assign to_stage = seg_valid_i & ~direct;

  assign mem_write = stage_drain | direct;
  assign mem_bank = stage_drain ? stage_entry_q[0] : write_q[0];
  assign mem_data = stage_drain ? stage_data_q : seg_data_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      stage_valid_q <= 1'b0;
    end else begin
      write_q <= write_q + 7'(seg_valid_i);
      if (to_stage)
        stage_valid_q <= 1'b1;
      else if (stage_drain)
        stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_stage) begin
      stage_entry_q <= write_q[5:0];
      stage_data_q <= seg_data_i;
    end
  end

  // BANKS
  logic [511:0] bank_rdata [2];

  // A bank that the read may use is never written in that cycle, so the
  // address select needs only the read side. A staged segment always
  // leaves first when its bank is free.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [4:0] write_word;
    logic [5:0] addr;

    assign we = mem_write & (mem_bank == 1'(b));
    assign ce = we | (issue & (read_bank == 1'(b)));
    assign write_word = (stage_valid_q && stage_entry_q[0] == 1'(b)) ? stage_entry_q[5:1] : write_q[5:1];
    assign addr = {1'b0, (read_wanted && read_bank == 1'(b)) ? issue_q[5:1] : write_word};

    if (b == 0) begin : g_bank0
      sram_sp_64x256 u_bank0_lo (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (mem_data[255:0]),
        .rdata (bank_rdata[0][255:0])
      );

      sram_sp_64x256 u_bank0_hi (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (mem_data[511:256]),
        .rdata (bank_rdata[0][511:256])
      );
    end else begin : g_bank1
      sram_sp_64x256 u_bank1_lo (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (mem_data[255:0]),
        .rdata (bank_rdata[1][255:0])
      );

      sram_sp_64x256 u_bank1_hi (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (mem_data[511:256]),
        .rdata (bank_rdata[1][511:256])
      );
    end
  end

  // READ AND HOLD
  // Macro outputs hold only in the cycle after the read. The data goes to the
  // realigner in that cycle, or into the hold register if the realigner
  // does not take it. A read is issued only when the hold register is sure
  // to be free for its data.
  logic         arrive_q;
  logic         arrive_bank_q;
  logic         hold_valid_q;
  logic [511:0] hold_data_q;
  logic         head_valid;

  assign issue = read_wanted & ~(hold_valid_q & ~pop) & ~(arrive_q & ~pop);
  assign head_valid = hold_valid_q | arrive_q;
  assign rl_data_o = hold_valid_q ? hold_data_q : bank_rdata[arrive_bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= '0;
      arrive_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      issue_q <= (jump || jump_early) ? next_packet_entry : issue_q + 7'(issue);
      arrive_q <= issue & ~jump;
      hold_valid_q <= (hold_valid_q | arrive_q) & ~pop & ~jump;
    end
  end

  always_ff @(posedge clk) begin
    arrive_bank_q <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (arrive_q && !pop)
      hold_data_q <= bank_rdata[arrive_bank_q];
  end

  // PACKET DESCRIPTORS
  logic [CONTEXTS-1:0] known_q;
  logic [CONTEXTS-1:0] early_q;
  logic [7:0]          tsa_q [CONTEXTS];
  logic [15:0]         tlen_q [CONTEXTS];
  logic [5:0]          lo_q [CONTEXTS];
  logic [6:0]          count_q [CONTEXTS];
  logic [15:0]         rest_q [CONTEXTS];
  logic [9:0]          last_index_q [CONTEXTS];
  logic [9:0]          send_index_q [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (desc_valid_i && desc_ctx_i == CTX_W'(c)) begin
        early_q[c] <= desc_early_i;
        tsa_q[c] <= desc_tsa_i;
        tlen_q[c] <= desc_inner_length_i;
        lo_q[c] <= desc_first_lo_i;
        count_q[c] <= desc_first_count_i;
        rest_q[c] <= desc_rest_i;
        last_index_q[c] <= desc_last_index_i;
        send_index_q[c] <= desc_send_index_i;
      end
    end
  end

  // The descriptor written in this cycle is forwarded, so that a packet whose
  // descriptor comes just in time starts without a gap.
  logic        load_known;
  logic        load_early;
  logic [7:0]  load_tsa;
  logic [15:0] load_tlen;
  logic [5:0]  load_lo;
  logic [6:0]  load_count;
  logic [15:0] load_rest;
  logic [9:0]  load_last_index;
  logic [9:0]  load_send_index;
  logic        load_forward;

  // HEAD PACKET
  logic             meta_valid_q;
  logic [CTX_W-1:0] head_ctx_q;
  logic [CTX_W-1:0] load_ctx_q;
  logic             meta_early_q;
  logic             meta_first_q;
  logic [5:0]       meta_lo_q;
  logic [6:0]       meta_count_q;
  logic [15:0]      meta_rest_q;
  logic [9:0]       meta_index_q;
  logic [9:0]       meta_last_index_q;
  logic [9:0]       meta_send_index_q;
  logic             meta_send_last_q;
  logic [7:0]       meta_tsa_q;
  logic [15:0]      meta_tlen_q;

  logic             packet_end;
  logic             skip;
  logic             meta_load;
  logic             meta_valid_d;
  logic [CTX_W-1:0] head_ctx_d;
  logic [CTX_W-1:0] head_ctx_next;
  logic [CTX_W-1:0] load_ctx_next;
  logic [6:0]       advance_count;
  logic [9:0]       tail;

  // The beat with the last inner byte closes the packet in the realigner and
  // waits for the trailer check. The segments after it hold only trailer
  // bytes. They are all written once the check is done, so they are dropped
  // in the same cycle and reads go on from the next packet. An early
  // exception drops every segment but its last, which carries the empty
  // tagged beat.
  assign rl_valid_o = head_valid & meta_valid_q & (meta_send_last_q ? done_i[head_ctx_q] : ~meta_early_q);
  assign skip = head_valid & meta_valid_q & meta_early_q & ~meta_send_last_q;
  assign pop = (rl_valid_o & rl_ready_i) | skip;
  assign packet_end = rl_valid_o & rl_ready_i & meta_send_last_q;
  assign tail = meta_last_index_q - meta_index_q;
  assign next_packet_entry = pop_q + 7'(tail) + 7'd1;
  assign jump = packet_end & (tail != 10'd0) & (issue_q != next_packet_entry);

  // While the beat waits for the check no read is in flight, so the read
  // pointer can move on at once and the next packet starts without a gap.
  assign jump_early = head_valid & meta_valid_q & meta_send_last_q & ~pop & (tail != 10'd0) & (issue_q != next_packet_entry);

  // The next packet's descriptor is selected one packet ahead.
  assign head_ctx_next = (head_ctx_q == CTX_W'(CONTEXTS - 1)) ? '0 : head_ctx_q + 1'b1;
  assign head_ctx_d = packet_end ? head_ctx_next : head_ctx_q;
  assign load_forward = desc_valid_i & (desc_ctx_i == load_ctx_q);
  assign load_known = load_forward | known_q[load_ctx_q];
  assign load_early = load_forward ? desc_early_i : early_q[load_ctx_q];
  assign load_tsa = load_forward ? desc_tsa_i : tsa_q[load_ctx_q];
  assign load_tlen = load_forward ? desc_inner_length_i : tlen_q[load_ctx_q];
  assign load_lo = load_forward ? desc_first_lo_i : lo_q[load_ctx_q];
  assign load_count = load_forward ? desc_first_count_i : count_q[load_ctx_q];
  assign load_rest = load_forward ? desc_rest_i : rest_q[load_ctx_q];
  assign load_last_index = load_forward ? desc_last_index_i : last_index_q[load_ctx_q];
  assign load_send_index = load_forward ? desc_send_index_i : send_index_q[load_ctx_q];

  assign meta_load = load_known & (packet_end | ~meta_valid_q);
  assign meta_valid_d = meta_load | (meta_valid_q & ~packet_end);
  assign load_ctx_next = (head_ctx_d == CTX_W'(CONTEXTS - 1)) ? '0 : head_ctx_d + 1'b1;
  assign advance_count = (meta_rest_q >= 16'd64) ? 7'd64 : meta_rest_q[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid_q <= 1'b0;
      head_ctx_q <= '0;
      load_ctx_q <= '0;
      pop_q <= '0;
    end else begin
      meta_valid_q <= meta_valid_d;
      head_ctx_q <= head_ctx_d;
      load_ctx_q <= meta_valid_d ? load_ctx_next : head_ctx_d;
      pop_q <= packet_end ? next_packet_entry : pop_q + 7'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (meta_load) begin
      meta_early_q <= load_early;
      meta_first_q <= 1'b1;
      meta_lo_q <= load_lo;
      meta_count_q <= load_count;
      meta_rest_q <= load_rest;
      meta_index_q <= 10'd0;
      meta_last_index_q <= load_last_index;
      meta_send_index_q <= load_send_index;
      meta_send_last_q <= (load_send_index == 10'd0);
      meta_tsa_q <= load_tsa;
      meta_tlen_q <= load_tlen;
    end else if (pop) begin
      meta_first_q <= 1'b0;
      meta_lo_q <= 6'd0;
      meta_count_q <= meta_early_q ? 7'd0 : advance_count;
      meta_rest_q <= meta_rest_q - 16'(advance_count);
      meta_index_q <= meta_index_q + 10'd1;
      meta_send_last_q <= (meta_index_q + 10'd1 == meta_send_index_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst)
        known_q[c] <= 1'b0;
      else if (desc_valid_i && desc_ctx_i == CTX_W'(c))
        known_q[c] <= 1'b1;
      else if (packet_end && head_ctx_q == CTX_W'(c))
        known_q[c] <= 1'b0;
    end
  end

  // REALIGNER INPUT
  assign rl_lo_o = meta_lo_q;
  assign rl_count_o = meta_count_q;
  assign rl_first_o = meta_first_q | meta_early_q;
  assign rl_last_o = meta_send_last_q;
  assign rl_ctx_o = head_ctx_q;
  assign rl_tsa_o = meta_tsa_q;
  assign rl_tlen_o = meta_tlen_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(to_stage && stage_valid_q && !stage_drain))
        else $error("holdback: staging register overrun");
      assert (!(seg_valid_i && used_o > 7'd63))
        else $error("holdback: write into a full buffer");
      assert (!(hold_valid_q && arrive_q))
        else $error("holdback: read data met a full hold register");
      assert (!(jump_early && issue))
        else $error("holdback: read issued while the head beat waits");
    end
  end

endmodule
