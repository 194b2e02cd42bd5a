  // ENCAP TRAILER MONITOR
  // In the fields test every cry_out packet is taken apart from the port alone, with the trailer rows
  // of the encapsulation table, so the check does not lean on the reference model.
  byte_q_t fields_packet;
  bit      fields_active = 0;               // the monitors run during test_encap_fields only
  bit      fields_inside = 0;
  int      fields_checked = 0;
  bit      fields_position_seen[4][64];     // outer format, next header byte within its segment
  bit      fields_in_open = 0;
  int      fields_in_index;
  int      fields_in_segments;
  bit      fields_filling = 0;              // fab_in ended a packet early at the last edge

  function automatic void check_trailer(int sa, int length);
    int header;
    int pad;
    int inner;
    int format;
    int expected;
    string what;
    format = (sas[sa].ipv6 ? 2 : 0) + (sas[sa].natt ? 1 : 0);
    header = outer_header_bytes(sas[sa].ipv6, sas[sa].natt);
    what = $sformatf("cry_out packet of SA %0d, tlen %0d", sa, length);
    if (fields_packet.size() != length) begin
      fail($sformatf("%s: %0d bytes inside tkeep", what, fields_packet.size()));
      return;
    end
    if (length % 4 != 0 || length < header + 18) begin
      fail($sformatf("%s: no ESP length for a %0d-byte header", what, header));
      return;
    end

    pad = fields_packet[length - 18];
    inner = length - header - pad - 18;
    if (pad > 3 || inner < 1 || (inner + 2 + pad) % 4 != 0) begin
      fail($sformatf("%s: pad length %0d", what, pad));
      return;
    end
    for (int k = 0; k < pad; k++)
      if (fields_packet[header + inner + k] != k + 1)
        fail($sformatf("%s: pad byte %0d is %0d", what, k + 1, fields_packet[header + inner + k]));

    case (fields_packet[header] >> 4)
      4: expected = NEXT_IPV4;
      6: expected = NEXT_IPV6;
      default: expected = NEXT_NONE;
    endcase
    if (fields_packet[length - 17] != expected)
      fail($sformatf("%s: next header %0d, expected %0d", what, fields_packet[length - 17], expected));
    for (int k = length - ICV_BYTES; k < length; k++)
      if (fields_packet[k] != 0)
        fail($sformatf("%s: ICV slot byte %0d is %02x", what, k, fields_packet[k]));

    fields_position_seen[format][(length - 17) % 64] = 1;
    fields_checked++;
  endfunction

  // A packet cut by a core reset, and its closing segment, are left to the scoreboard.
  always @(posedge cry_clk) begin
    if (!rst_core_n) begin
      fields_inside = 0;
    end else if (fields_active && u_sb.active && cry_out_tvalid && cry_out_tready) begin
      if (cry_out_tsop) begin
        fields_packet = {};
        fields_inside = 1;
      end
      if (fields_inside) begin
        for (int b = 0; b < 64; b++)
          if (cry_out_tkeep[b])
            fields_packet.push_back(cry_out_tdata[8*b +: 8]);
        if (cry_out_tlast) begin
          check_trailer(cry_out_tsa, cry_out_tlen);
          fields_inside = 0;
        end
      end
    end
  end

  // The ingress fills the rest of a packet cut short by tlast, and must not take a segment meanwhile.
  always @(posedge fab_clk) begin
    if (!rst_core_n) begin
      fields_in_open = 0;
      fields_filling <= 0;
    end else if (fields_active && u_sb.active) begin
      if (fields_filling && fab_in_tready)
        fail("fab_in tready high in the edge after a tlast that came before the declared length");
      fields_filling <= 0;
      if (fab_in_tvalid && fab_in_tready) begin
        if (fab_in_tsop && !fields_in_open) begin
          fields_in_open = 1;
          fields_in_index = 0;
          fields_in_segments = stimulus::segments_for(fab_in_tlen);
        end else begin
          fields_in_index++;
        end
        if (fab_in_tlast && fields_in_open) begin
          fields_filling <= fields_in_index < fields_in_segments - 1;
          fields_in_open = 0;
        end
      end
    end
  end

  // ENCAP FIELDS
  task automatic test_encap_fields();
    int versions[3] = '{4, 6, 9};
    int missing;
    setup(1);
    fields_active = 1;

    // Sixty-four consecutive inner lengths put the next header on every position that the
    // pad allows (3 mod 4), in one segment or the spill segment, for each outer format.
    for (int f = 0; f < 4; f++)
      for (int length = 1; length <= 64; length++)
        send_encap(sa_list[f + 4 * (length % 2)], rng.make_inner(versions[(length + f) % 3], length));
    wait_quiet("one-segment inner packets");
    for (int f = 0; f < 4; f++)
      for (int length = 100; length < 164; length++)
        send_encap(sa_list[f + 4 * (length % 2)], rng.make_inner(versions[(length + f) % 3], length));
    wait_quiet("inner packets over several segments");

    // declared length cut short and overrun, each with a packet right behind
    for (int count = 1; count <= 6; count++) begin
      send_encap(sa_list[count % 8], rng.make_inner(4, 333), 333, count == 6 ? 7 : count);
      send_encap(sa_list[(count + 3) % 8], rng.make_inner(6, 60 + count));
    end
    wait_quiet("declared lengths");

    // every allowed position in every format
    missing = 0;
    for (int f = 0; f < 4; f++)
      for (int position = 3; position < 64; position += 4)
        missing += !fields_position_seen[f][position];
    if (fields_checked == 0 || missing != 0)
      fail($sformatf("trailer sweep: %0d packets taken apart, %0d next header positions never seen", fields_checked,
                     missing));
    check_counters("encap fields");
    fields_active = 0;
  endtask
