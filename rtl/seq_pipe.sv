// Sequence-number read, increment and write-back with a same-SA bypass.
module seq_pipe (
  input  logic        clk,
  input  logic        rst,             // core reset: drops the packets in flight
  input  logic        por,             // power-on reset: also drops a load in flight
  input  logic        issue_valid_i,   // packet issue, from a register
  input  logic [7:0]  issue_sa_i,
  input  logic        load_valid_i,
  input  logic [7:0]  load_sa_i,
  input  logic [63:0] load_value_i,
  output logic        seq_valid_o,
  output logic [63:0] seq_o
);

  // PIPELINE STATE
  // A load has its own valid bits, cleared only by power-on reset. It has been acknowledged when it
  // enters, so a core reset must not stop it before it reaches the file.
  logic        read_packet;
  logic        read_load;
  logic        read_valid;
  logic [7:0]  read_sa;
  logic        read_hit_write;    // same SA as the operation one stage ahead
  logic        read_hit_written;  // same SA as the operation two stages ahead
  logic [63:0] read_load_value;
  logic        read_load_ones;

  logic        write_packet;
  logic        write_load;
  logic        write_valid;
  logic [7:0]  write_sa;
  logic [63:0] write_value;
  logic        write_ones;        // write_value[31:0] is all ones

  logic        done_valid;
  logic [7:0]  done_sa;
  logic [63:0] done_value;
  logic        done_ones;

  logic        op_valid;
  logic [7:0]  op_sa;

  assign op_valid = issue_valid_i | load_valid_i;
  assign op_sa = load_valid_i ? load_sa_i : issue_sa_i;

  // SEQUENCE FILES
  // SA bit 7 picks the file, so both share the address bits.
  logic [63:0] low_data;
  logic [63:0] high_data;

  sram_2p_128x64 u_seq_ram0 (
    .clk     (clk),
    .rd_en   (issue_valid_i & ~issue_sa_i[7]),
    .rd_addr (issue_sa_i[6:0]),
    .rd_data (low_data),
    .wr_en   (write_valid & ~write_sa[7]),
    .wr_addr (write_sa[6:0]),
    .wr_data (write_value)
  );

  sram_2p_128x64 u_seq_ram1 (
    .clk     (clk),
    .rd_en   (issue_valid_i & issue_sa_i[7]),
    .rd_addr (issue_sa_i[6:0]),
    .rd_data (high_data),
    .wr_en   (write_valid & write_sa[7]),
    .wr_addr (write_sa[6:0]),
    .wr_data (write_value)
  );

  // READ STAGE
  // The hit flags are compared one cycle early so the bypass select is a register.
  always_ff @(posedge clk) begin
    if (rst)
      read_packet <= 1'b0;
    else
      read_packet <= issue_valid_i;
  end

  always_ff @(posedge clk) begin
    if (por)
      read_load <= 1'b0;
    else
      read_load <= load_valid_i;
  end

  assign read_valid = read_packet | read_load;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      read_sa <= op_sa;
      read_hit_write <= read_valid & (read_sa == op_sa);
      read_hit_written <= write_valid & (write_sa == op_sa);
      read_load_value <= load_value_i;
      read_load_ones <= &load_value_i[31:0];
    end
  end

  // BYPASS AND INCREMENT
  // The carry into the upper half comes from a flag kept beside each value, so the loop through the
  // bypass holds two 32-bit increments side by side instead of one 64-bit carry chain.
  logic [63:0] current;
  logic        current_ones;
  logic [63:0] next_value;
  logic        next_ones;
  logic [63:0] read_data;

  assign read_data = read_sa[7] ? high_data : low_data;

  always_comb begin
    if (read_hit_write) begin
      current = write_value;
      current_ones = write_ones;
    end else if (read_hit_written) begin
      current = done_value;
      current_ones = done_ones;
    end else begin
      current = read_data;
      current_ones = read_sa[7] ? &high_data[31:0] : &low_data[31:0];
    end
  end

  always_comb begin
    if (read_load) begin
      next_value = read_load_value;
      next_ones = read_load_ones;
    end else begin
      next_value[31:0] = current[31:0] + 32'd1;
      next_value[63:32] = current[63:32] + 32'(current_ones);
      next_ones = (current[31:0] == 32'hFFFF_FFFE);
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst)
      write_packet <= 1'b0;
    else
      write_packet <= read_packet;
  end

  always_ff @(posedge clk) begin
    if (por) begin
      write_load <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      write_load <= read_load;
      done_valid <= write_valid;
    end
  end

  assign write_valid = write_packet | write_load;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_sa <= read_sa;
      write_value <= next_value;
      write_ones <= next_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      done_sa <= write_sa;
      done_value <= write_value;
      done_ones <= write_ones;
    end
  end

  assign seq_valid_o = write_packet;
  assign seq_o = write_value;


  // ASSERTIONS
  // Loads come only in cycles in which no packet issues.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(issue_valid_i && load_valid_i))
        else $error("sequence load and packet issue in the same cycle");
  end

  // Same-SA operations one and two stages apart: a packet gets the number after the one before it.
  property p_next_after_previous;
    @(posedge clk) disable iff (rst)
      (write_packet && done_valid && done_sa == write_sa)
        |-> write_value == done_value + 64'd1;
  endproperty

  property p_next_after_second_previous;
    @(posedge clk) disable iff (rst)
      (write_packet && !(done_valid && done_sa == write_sa)
       && $past(done_valid) && $past(done_sa) == write_sa)
        |-> write_value == $past(done_value) + 64'd1;
  endproperty

  a_next_after_previous: assert property (p_next_after_previous)
    else $error("sequence number does not follow the previous operation of the same SA");
  a_next_after_second_previous: assert property (p_next_after_second_previous)
    else $error("sequence number does not follow the operation two ahead of the same SA");

endmodule
