// Stream sender for one input port of the block.
`timescale 1ns/1ps
module saki_stream_source
  import saki_ref_pkg::*;
(
  input  logic         clk,
  input  logic         tready,
  output logic         tvalid,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tsop,
  output logic         tlast,
  output logic [7:0]   tsa,
  output logic [15:0]  tlen
);

  typedef struct {
    segment_t item;
    int       gap;                  // idle cycles before the segment is shown
  } entry_t;

  entry_t pending[$];
  bit     shown = 0;

  initial begin
    pending = {};
    shown = 0;
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tsop = 0;
    tlast = 0;
    tsa = '0;
    tlen = '0;
  end

  function void push(segment_t item, int gap);
    entry_t entry;
    entry.item = item;
    entry.gap = gap;
    pending.push_back(entry);
  endfunction

  // Drops whatever is queued or shown, as a sender that is reset does.
  function void flush();
    pending = {};
    shown = 0;
    tvalid = 0;
  endfunction

  function bit idle();
    return pending.size() == 0;
  endfunction

  function int queued();
    return pending.size();
  endfunction

  // HANDSHAKE
  always @(posedge clk) begin
    if (tvalid && tready && shown) begin
      void'(pending.pop_front());
      shown = 0;
    end
  end

  // Inputs change on the falling edge, well away from the block's sampling edge.
  always @(negedge clk) begin
    if (!shown && pending.size() > 0) begin
      if (pending[0].gap > 0) begin
        pending[0].gap--;
      end else begin
        tdata = pending[0].item.data;
        tkeep = pending[0].item.keep;
        tsop = pending[0].item.sop;
        tlast = pending[0].item.last;
        tsa = pending[0].item.sa;
        tlen = pending[0].item.len;
        shown = 1;
      end
    end
    tvalid = shown;
  end

endmodule
