// Reference model of the Saki-EFE framing rules, called by the testbench scoreboard.
`timescale 1ns/1ps
package saki_ref_pkg;

  // Each function is compiled once rather than expanded at every call (no_inline_task), which
  // keeps the simulator's build of the bench short.

  typedef byte unsigned byte_q_t[$];

  // EXCEPTION CODES
  localparam int EXC_NONE = 0;
  localparam int EXC_ABORTED = 1;
  localparam int EXC_LENGTH = 2;
  localparam int EXC_SA_INVALID = 3;
  localparam int EXC_INNER_VERSION = 4;
  localparam int EXC_OUTER_HEADER = 5;
  localparam int EXC_BAD_SPI = 6;
  localparam int EXC_INNER_LENGTH = 7;
  localparam int EXC_PAD = 8;
  localparam int EXC_TRAILER_LENGTH = 9;
  localparam int EXC_NEXT_HEADER = 10;

  // ENTRY AND CONTEXT FLAGS
  localparam int FLAG_VALID = 1;
  localparam int FLAG_IPV6 = 2;
  localparam int FLAG_NATT = 4;

  // PROTOCOL NUMBERS
  localparam int PROTO_ESP = 50;
  localparam int PROTO_UDP = 17;
  localparam int NEXT_IPV4 = 4;
  localparam int NEXT_IPV6 = 41;
  localparam int NEXT_NONE = 59;
  localparam int NATT_PORT = 4500;
  localparam int ICV_BYTES = 16;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         sop;
    logic         last;
    logic [7:0]   sa;
    logic [15:0]  len;
    logic [3:0]   exc;
  } segment_t;

  typedef segment_t segment_q_t[$];

  // HEADER SIZES
  function automatic int ip_header_bytes(bit ipv6);
    /*verilator no_inline_task*/
    return ipv6 ? 40 : 20;
  endfunction

  function automatic int outer_header_bytes(bit ipv6, bit natt);
    /*verilator no_inline_task*/
    return ip_header_bytes(ipv6) + (natt ? 8 : 0) + 16;
  endfunction

  function automatic int pad_bytes(int inner_length);
    /*verilator no_inline_task*/
    return (4 - ((inner_length + 2) % 4)) % 4;
  endfunction

  // ENTRY FIELDS
  function automatic logic [15:0] template_flags(logic [383:0] entry);
    /*verilator no_inline_task*/
    return {entry[39:32], entry[47:40]};
  endfunction

  function automatic logic [7:0] context_flags(logic [127:0] context_entry);
    /*verilator no_inline_task*/
    return context_entry[39:32];
  endfunction

  function automatic logic [31:0] context_spi(logic [127:0] context_entry);
    /*verilator no_inline_task*/
    return {context_entry[7:0], context_entry[15:8], context_entry[23:16], context_entry[31:24]};
  endfunction

  function automatic int byte_at(input byte_q_t bytes, input int index);
    /*verilator no_inline_task*/
    if (index < 0 || index >= bytes.size())
      return 0;
    return bytes[index];
  endfunction

  function automatic int word_at(input byte_q_t bytes, input int index);
    /*verilator no_inline_task*/
    return (byte_at(bytes, index) << 8) | byte_at(bytes, index + 1);
  endfunction

  function automatic byte_q_t with_word(input byte_q_t bytes, input int index, input int value);
    /*verilator no_inline_task*/
    bytes[index] = 8'((value >> 8) & 255);
    bytes[index + 1] = 8'(value & 255);
    return bytes;
  endfunction

  function automatic logic [15:0] ipv4_checksum(input byte_q_t bytes);
    /*verilator no_inline_task*/
    int unsigned sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += word_at(bytes, i);
    while (sum >> 16)
      sum = (sum & 32'hffff) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // ENCAPSULATION
  // A pad_override of 0 or more stands for a peer that pads further than the block does.
  function automatic void encapsulate(input byte_q_t inner, input logic [383:0] entry, input logic [63:0] sequence_number,
                                      input bit length_error, input int pad_override,
                                      output byte_q_t packet, output int exception);
    /*verilator no_inline_task*/
    logic [15:0] flags;
    int ip_bytes;
    int udp_bytes;
    int inner_length;
    int pad;
    int out_length;
    int version;
    int next_header;

    flags = template_flags(entry);
    ip_bytes = ip_header_bytes(flags[1]);
    udp_bytes = flags[2] ? 8 : 0;
    inner_length = inner.size();
    pad = pad_override >= 0 ? pad_override : pad_bytes(inner_length);
    out_length = ip_bytes + udp_bytes + 16 + inner_length + pad + 2 + ICV_BYTES;
    version = inner_length > 0 ? inner[0] >> 4 : 0;
    next_header = version == 4 ? NEXT_IPV4 : version == 6 ? NEXT_IPV6 : NEXT_NONE;

    packet = {};
    for (int k = 0; k < ip_bytes + udp_bytes; k++)
      packet.push_back(entry[8*k +: 8]);

    if (flags[1]) begin
      packet = with_word(packet, 4, out_length - 40);
    end else begin
      packet = with_word(packet, 2, out_length);
      packet = with_word(packet, 4, int'(sequence_number[15:0]));
      packet = with_word(packet, 10, 0);
      packet = with_word(packet, 10, int'(ipv4_checksum(packet)));
    end

    if (flags[2]) begin
      packet = with_word(packet, ip_bytes + 4, out_length - ip_bytes);
      packet = with_word(packet, ip_bytes + 6, 0);
    end

    for (int k = 44; k < 48; k++)
      packet.push_back(entry[8*k +: 8]);
    for (int k = 3; k >= 0; k--)
      packet.push_back(sequence_number[8*k +: 8]);
    for (int k = 7; k >= 0; k--)
      packet.push_back(sequence_number[8*k +: 8]);

    foreach (inner[i])
      packet.push_back(inner[i]);
    for (int k = 1; k <= pad; k++)
      packet.push_back(8'(k));
    packet.push_back(8'(pad));
    packet.push_back(8'(next_header));
    for (int k = 0; k < ICV_BYTES; k++)
      packet.push_back(8'h00);

    if (length_error)
      exception = EXC_LENGTH;
    else if (!flags[0])
      exception = EXC_SA_INVALID;
    else if (next_header == NEXT_NONE)
      exception = EXC_INNER_VERSION;
    else
      exception = EXC_NONE;
  endfunction

  // Offset of the IV slot, which carries the full sequence number.
  function automatic int iv_offset(logic [383:0] entry);
    /*verilator no_inline_task*/
    logic [15:0] flags;
    flags = template_flags(entry);
    return outer_header_bytes(flags[1], flags[2]) - 8;
  endfunction

  // DECAPSULATION
  // early is set for an exception that replaces the whole packet by one empty segment.
  function automatic void decapsulate(input byte_q_t packet, input int total_length, input logic [127:0] context_entry,
                                      input bit length_error, output byte_q_t inner, output int exception,
                                      output bit early);
    /*verilator no_inline_task*/
    logic [7:0] flags;
    bit outer_bad;
    bit ipv6;
    bit natt;
    int ip_bytes;
    int protocol;
    int header_bytes;
    int inner_version;
    int inner_length;
    int pad;
    int next_header;

    inner = {};
    early = 1;
    flags = context_flags(context_entry);
    while (packet.size() < total_length)
      packet.push_back(8'h00);

    if (total_length == 0) begin
      exception = EXC_LENGTH;
      return;
    end

    // Outer header
    outer_bad = 0;
    ipv6 = 0;
    natt = 0;
    ip_bytes = 20;
    protocol = 0;
    case (byte_at(packet, 0) >> 4)
      4: begin
        if (byte_at(packet, 0) != 8'h45)
          outer_bad = 1;
        if (word_at(packet, 2) != total_length)
          outer_bad = 1;
        protocol = byte_at(packet, 9);
      end
      6: begin
        ipv6 = 1;
        ip_bytes = 40;
        if (word_at(packet, 4) != total_length - 40)
          outer_bad = 1;
        protocol = byte_at(packet, 6);
      end
      default: outer_bad = 1;
    endcase
    if (protocol == PROTO_UDP) begin
      natt = 1;
      if (word_at(packet, ip_bytes + 2) != NATT_PORT)
        outer_bad = 1;
    end else if (protocol != PROTO_ESP) begin
      outer_bad = 1;
    end
    if (ipv6 != flags[1] || natt != flags[2])
      outer_bad = 1;
    header_bytes = outer_header_bytes(ipv6, natt);
    if (total_length < header_bytes + 18 + 1)
      outer_bad = 1;
    if (outer_bad) begin
      exception = EXC_OUTER_HEADER;
      return;
    end

    // Context
    if (!flags[0]) begin
      exception = EXC_SA_INVALID;
      return;
    end
    if (((word_at(packet, header_bytes - 16) << 16) | word_at(packet, header_bytes - 14)) != int'(context_spi(context_entry))) begin
      exception = EXC_BAD_SPI;
      return;
    end

    // Inner length
    inner_version = byte_at(packet, header_bytes) >> 4;
    if (inner_version == 4)
      inner_length = word_at(packet, header_bytes + 2);
    else if (inner_version == 6)
      inner_length = word_at(packet, header_bytes + 4) + 40;
    else
      inner_length = -1;
    if (inner_length < 20 || header_bytes + inner_length + 18 > total_length) begin
      exception = EXC_INNER_LENGTH;
      return;
    end

    early = 0;
    for (int k = 0; k < inner_length; k++)
      inner.push_back(packet[header_bytes + k]);

    // Trailer
    pad = byte_at(packet, total_length - 18);
    next_header = byte_at(packet, total_length - 17);
    exception = EXC_NONE;
    if (length_error) begin
      exception = EXC_LENGTH;
    end else if (header_bytes + inner_length + pad + 18 != total_length) begin
      exception = EXC_TRAILER_LENGTH;
    end else begin
      for (int k = 1; k <= pad; k++)
        if (packet[total_length - 18 - pad + k - 1] != k)
          exception = EXC_PAD;
      if (exception == EXC_NONE && next_header != (inner_version == 4 ? NEXT_IPV4 : NEXT_IPV6))
        exception = EXC_NEXT_HEADER;
    end
  endfunction

  // OUTPUT SEGMENTS
  function automatic void segment(input byte_q_t bytes, input int total_length, input logic [7:0] sa,
                                  input int exception, output segment_q_t segments);
    /*verilator no_inline_task*/
    int count;
    segments = {};
    count = total_length == 0 ? 1 : (total_length + 63) / 64;
    for (int s = 0; s < count; s++) begin
      segment_t item;
      item.data = '0;
      item.keep = '0;
      for (int b = 0; b < 64; b++) begin
        if (64*s + b < total_length) begin
          item.data[8*b +: 8] = 8'(byte_at(bytes, 64*s + b));
          item.keep[b] = 1'b1;
        end
      end
      item.sop = s == 0;
      item.last = s == count - 1;
      item.sa = sa;
      item.len = 16'(total_length);
      item.exc = s == count - 1 ? 4'(exception) : 4'd0;
      segments.push_back(item);
    end
  endfunction

  // INGRESS NORMALIZATION
  // One packet as the ingress sees it once its declared length is applied.
  class packet_record;
    byte_q_t bytes;
    int total_length;
    logic [7:0] sa;
    bit length_error;
    bit complete;
    longint first_cycle;
    longint last_cycle;
    int number;
  endclass

  class ingress_model;
    bit in_packet;
    bit dropping;
    int expected_segments;
    int index;
    int dropped;
    int started;
    packet_record current;

    function new();
      clear();
      dropped = 0;
      started = 0;
    endfunction

    function void clear();
      in_packet = 0;
      dropping = 0;
      expected_segments = 0;
      index = 0;
      current = null;
    endfunction

    // Returns the packet that this segment starts, or null.
    function packet_record accept(segment_t item, longint cycle);
      packet_record fresh;
      fresh = null;
      if (!in_packet) begin
        if (!item.sop) begin
          dropped++;
          return null;
        end
        fresh = new();
        fresh.total_length = item.len;
        fresh.sa = item.sa;
        fresh.length_error = item.len == 0;
        fresh.complete = 0;
        fresh.first_cycle = cycle;
        fresh.number = started++;
        current = fresh;
        in_packet = 1;
        dropping = 0;
        index = 0;
        expected_segments = item.len == 0 ? 1 : (int'(item.len) + 63) / 64;
      end else if (dropping) begin
        dropped++;
        if (item.last) begin
          in_packet = 0;
          dropping = 0;
        end
        return null;
      end

      for (int b = 0; b < 64; b++)
        if (current.bytes.size() < current.total_length)
          current.bytes.push_back(item.data[8*b +: 8]);

      if (index == expected_segments - 1) begin
        current.complete = 1;
        current.last_cycle = cycle;
        if (item.last) begin
          in_packet = 0;
        end else begin
          current.length_error = 1;
          dropping = 1;
        end
      end else if (item.last) begin
        while (current.bytes.size() < current.total_length)
          current.bytes.push_back(8'h00);
        current.length_error = 1;
        current.complete = 1;
        current.last_cycle = cycle;
        in_packet = 0;
      end
      index++;
      return fresh;
    endfunction
  endclass

endpackage
