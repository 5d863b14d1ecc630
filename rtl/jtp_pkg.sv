// Jasper-JTP shared constants

package jtp_pkg;

  // Buffer geometry
  localparam int BUFFERS       = 3;
  localparam int TG_PER_BUFFER = 32;
  localparam int COLUMNS       = 8;
  localparam int ROWS          = 16;
  localparam int ADDR_WIDTH    = 8;
  localparam int WORD_WIDTH    = 256;
  localparam int SLICE_WIDTH   = 64;

  // Compute port slot timing, in clk cycles from the slot start
  localparam int READ_LATENCY  = 3;
  localparam int WRITE_LATENCY = 11;

  // Element format
  localparam int PART_WIDTH    = 16;
  localparam int ELEMENT_WIDTH = 32;

  // Reciprocal square root operand, result and pipeline depth
  localparam int RSQRT_IN_WIDTH    = 40;
  localparam int RSQRT_MANT_WIDTH  = 18;
  localparam int RSQRT_SHIFT_WIDTH = 5;
  localparam int RSQRT_LATENCY     = 12;

  // QR array lane operations
  localparam logic [2:0] QR_OP_NONE    = 3'd0;
  localparam logic [2:0] QR_OP_WINDOW  = 3'd1;
  localparam logic [2:0] QR_OP_OWN     = 3'd2;
  localparam logic [2:0] QR_OP_EARLIER = 3'd3;
  localparam logic [2:0] QR_OP_LAST    = 3'd4;
  localparam logic [2:0] QR_OP_WRITE   = 3'd5;

endpackage
