// Parameters and codes shared by the Saki-EFE units.
package saki_pkg;

  // SIZING
  localparam int CONTEXTS = 4;          // packet contexts per direction, 4 to 16
  localparam int SEG_BYTES = 64;
  localparam int SEG_BITS = 512;

  // EXCEPTION CODES
  localparam logic [3:0] EXC_NONE           = 4'd0;
  localparam logic [3:0] EXC_ABORTED        = 4'd1;
  localparam logic [3:0] EXC_LENGTH         = 4'd2;
  localparam logic [3:0] EXC_SA_INVALID     = 4'd3;
  localparam logic [3:0] EXC_INNER_VERSION  = 4'd4;
  localparam logic [3:0] EXC_OUTER_HEADER   = 4'd5;
  localparam logic [3:0] EXC_BAD_SPI        = 4'd6;
  localparam logic [3:0] EXC_INNER_LENGTH   = 4'd7;
  localparam logic [3:0] EXC_PAD            = 4'd8;
  localparam logic [3:0] EXC_TRAILER_LENGTH = 4'd9;
  localparam logic [3:0] EXC_NEXT_HEADER    = 4'd10;

  // TEMPLATE AND CONTEXT FLAGS
  localparam int FLAG_VALID = 0;
  localparam int FLAG_IPV6 = 1;
  localparam int FLAG_NATT = 2;

  // PROTOCOL NUMBERS
  localparam logic [7:0] PROTO_ESP = 8'd50;
  localparam logic [7:0] PROTO_UDP = 8'd17;
  localparam logic [7:0] NH_IPV4 = 8'd4;
  localparam logic [7:0] NH_IPV6 = 8'd41;
  localparam logic [7:0] NH_NONE = 8'd59;
  localparam logic [15:0] NATT_PORT = 16'd4500;

endpackage
