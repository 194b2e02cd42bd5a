// Random sources and packet builders shared by the Saki-EFE testbenches.
`timescale 1ns/1ps
package saki_tb_pkg;
  import saki_ref_pkg::*;

  // SA SETUP
  // One SA as the bench loads it, with the peer's view used to build decap traffic.
  class sa_setup;
    int index;
    bit ipv6;
    bit natt;
    logic [383:0] entry;
    logic [127:0] context_entry;
    logic [63:0] sequence_number;
    logic [31:0] spi_out;
    logic [31:0] spi_in;
    logic [63:0] peer_sequence;
  endclass

  // Every test draws from its own seeded generator, so that a run repeats on any simulator.
  class stimulus;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [7:0] octet();
      return 8'(next());
    endfunction

    // SA RECORDS
    static function logic [383:0] with_entry_byte(logic [383:0] entry, int index, int value);
      entry[8*index +: 8] = 8'(value);
      return entry;
    endfunction

    function sa_setup make_sa(int index, bit ipv6, bit natt, bit valid = 1);
      sa_setup sa;
      int ip_bytes;
      int flags;
      sa = new();
      sa.index = index;
      sa.ipv6 = ipv6;
      sa.natt = natt;
      ip_bytes = ipv6 ? 40 : 20;

      // Fields the builder computes and bytes it ignores start as noise.
      for (int k = 0; k < 48; k++)
        sa.entry = with_entry_byte(sa.entry, k, octet());
      if (ipv6) begin
        sa.entry = with_entry_byte(sa.entry, 0, 8'h60 | (octet() & 8'h0f));
        sa.entry = with_entry_byte(sa.entry, 6, natt ? PROTO_UDP : PROTO_ESP);
        sa.entry = with_entry_byte(sa.entry, 7, between(1, 255));
      end else begin
        sa.entry = with_entry_byte(sa.entry, 0, 8'h45);
        sa.entry = with_entry_byte(sa.entry, 6, 8'h40);
        sa.entry = with_entry_byte(sa.entry, 7, 8'h00);
        sa.entry = with_entry_byte(sa.entry, 8, between(1, 255));
        sa.entry = with_entry_byte(sa.entry, 9, natt ? PROTO_UDP : PROTO_ESP);
      end
      if (natt) begin
        sa.entry = with_entry_byte(sa.entry, ip_bytes + 2, NATT_PORT >> 8);
        sa.entry = with_entry_byte(sa.entry, ip_bytes + 3, NATT_PORT & 255);
      end
      flags = (valid ? FLAG_VALID : 0) | (ipv6 ? FLAG_IPV6 : 0) | (natt ? FLAG_NATT : 0);
      sa.entry = with_entry_byte(sa.entry, 4, flags >> 8);
      sa.entry = with_entry_byte(sa.entry, 5, flags & 255);

      // Inbound and outbound SPIs always differ.
      sa.spi_out = 32'(next());
      do
        sa.spi_in = 32'(next());
      while (sa.spi_in == sa.spi_out);
      for (int k = 0; k < 4; k++)
        sa.entry = with_entry_byte(sa.entry, 44 + k, sa.spi_out[8*(3-k) +: 8]);

      sa.context_entry = {next(), next()};
      for (int k = 0; k < 4; k++)
        sa.context_entry[8*k +: 8] = sa.spi_in[8*(3-k) +: 8];
      sa.context_entry[39:32] = 8'(flags);

      sa.sequence_number = next();
      sa.peer_sequence = next();
      return sa;
    endfunction

    // The peer builds decap traffic from the same outer header with the inbound SPI.
    static function logic [383:0] peer_entry(sa_setup sa);
      logic [383:0] entry;
      entry = sa.entry;
      for (int k = 0; k < 4; k++)
        entry = with_entry_byte(entry, 44 + k, sa.spi_in[8*(3-k) +: 8]);
      entry = with_entry_byte(entry, 4, 0);
      entry = with_entry_byte(entry, 5, (FLAG_VALID | (sa.ipv6 ? FLAG_IPV6 : 0) | (sa.natt ? FLAG_NATT : 0)));
      return entry;
    endfunction

    // INNER PACKETS
    // A version of 4 or 6 gets a consistent length field, any other value a plain first nibble.
    function byte_q_t make_inner(int version, int length);
      byte_q_t bytes;
      bytes = {};
      for (int k = 0; k < length; k++)
        bytes.push_back(octet());
      if (length > 0)
        bytes[0] = 8'((version << 4) | (version == 4 ? 5 : bytes[0] & 15));
      if (version == 4 && length >= 4) begin
        bytes[2] = 8'(length >> 8);
        bytes[3] = 8'(length & 255);
      end
      if (version == 6 && length >= 6) begin
        bytes[4] = 8'((length - 40) >> 8);
        bytes[5] = 8'((length - 40) & 255);
      end
      return bytes;
    endfunction

    // INPUT SEGMENTS
    // Bytes past the declared length, tkeep, and tsa and tlen after the first segment carry noise,
    // because the block must ignore them.
    function void input_segments(byte_q_t bytes, int declared_length, logic [7:0] sa,
                                int segment_count, output segment_q_t segments);
      segments = {};
      for (int s = 0; s < segment_count; s++) begin
        segment_t item;
        for (int b = 0; b < 64; b++)
          item.data[8*b +: 8] = 64*s + b < bytes.size() ? bytes[64*s + b] : octet();
        item.keep = s < segment_count - 1 ? '1 : {next()};
        item.sop = s == 0;
        item.last = s == segment_count - 1;
        item.sa = s == 0 ? sa : octet();
        item.len = s == 0 ? 16'(declared_length) : 16'(next());
        item.exc = 0;
        segments.push_back(item);
      end
    endfunction

    static function int segments_for(int length);
      return length == 0 ? 1 : (length + 63) / 64;
    endfunction

  endclass

endpackage
