// AHB-Lite master of the Saki-EFE testbenches, fed from a queue of requests.
`timescale 1ns/1ps
module saki_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic        hwrite,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          chained;           // the next request follows as a SEQ beat
    bit          sequential;
  } request_t;

  request_t    requests[$];
  int          posted = 0;
  int          completed = 0;
  logic [31:0] read_data;           // of the last completed request
  bit          error_response;      // of the last completed request
  int          errors = 0;

  initial begin
    requests = {};
    posted = 0;
    completed = 0;
    read_data = '0;
    error_response = 0;
    errors = 0;
    hsel = 0;
    hwrite = 0;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Returns the ticket that completed reaches once the transfer is over.
  function int post(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data, bit chained = 0,
                    bit sequential = 0);
    request_t request;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.chained = chained;
    request.sequential = sequential;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // BUS PROCESS
  // Address phases start on a falling edge, so the slave samples settled values. A chained
  // request puts its address phase into the data phase of the one before.
  initial begin
    request_t current;
    request_t following;
    bit have_following;
    int waits;
    bit resp;
    forever begin
      @(negedge clk);
      if (requests.size() == 0)
        continue;
      current = requests.pop_front();
      hsel = 1;
      htrans = 2'b10;
      hwrite = current.write;
      haddr = current.address;
      hsize = current.size;
      @(posedge clk);
      while (!hreadyout)
        @(posedge clk);
      forever begin
        @(negedge clk);
        hwdata = current.write ? current.data : 32'h0;
        have_following = current.chained && requests.size() > 0;
        if (have_following) begin
          following = requests.pop_front();
          hsel = 1;
          htrans = following.sequential ? 2'b11 : 2'b10;
          hwrite = following.write;
          haddr = following.address;
          hsize = following.size;
        end else begin
          hsel = 0;
          htrans = 2'b00;
        end
        waits = 0;
        resp = 0;
        @(posedge clk);
        while (!hreadyout) begin
          if (hresp)
            resp = 1;
          waits++;
          if (waits > 16) begin
            $display("ERROR: %0t ns: AHB slave stalled the data phase at 0x%03x", $realtime, current.address);
            errors++;
            break;
          end
          @(posedge clk);
        end
        if (hresp)
          resp = 1;
        read_data = hrdata;
        error_response = resp;
        if (current.size == 3'd2 && (waits != 0 || resp)) begin
          $display("ERROR: %0t ns: AHB transfer at 0x%03x got %0d wait states, response %0d", $realtime,
                   current.address, waits, resp);
          errors++;
        end
        if (current.size != 3'd2 && !(resp && waits == 1)) begin
          $display("ERROR: %0t ns: AHB transfer of size %0d at 0x%03x got no two-cycle ERROR response", $realtime,
                   current.size, current.address);
          errors++;
        end
        completed++;
        if (!have_following)
          break;
        current = following;
      end
    end
  end

endmodule
