// Shared sizes, message layouts and opcode decoding of the Maribor-FCH partitions.
package fch_pkg;

  // SIZES
  localparam int HOSTS        = 16;
  localparam int LINE_W       = 40;
  localparam int TAG_W        = 16;
  localparam int REC_W        = 64;
  localparam int HDR_W        = 112;
  localparam int BISNP_DEPTH  = 16;
  localparam int FIFO_SLOTS   = 32;   // records per host
  localparam int WBUF_DEPTH   = 6;    // write-buffer entries per bank
  localparam int KEYS         = 2 * HOSTS;   // static credit counters, {host, class}

  // CREDIT register reset fields
  localparam logic [5:0] STATIC_READ_RESET  = 6'd4;
  localparam logic [5:0] STATIC_OTHER_RESET = 6'd4;
  localparam logic [6:0] POOL_RESET         = 7'd16;

  // REGISTER NUMBERS
  localparam logic [7:0] REG_STATUS      = 8'h00;
  localparam logic [7:0] REG_ROUTE       = 8'h01;
  localparam logic [7:0] REG_ATTR        = 8'h02;
  localparam logic [7:0] REG_CKID        = 8'h03;
  localparam logic [7:0] REG_CREDIT      = 8'h04;
  localparam logic [7:0] REG_ERR_COUNT   = 8'h05;
  localparam logic [7:0] REG_ERR_KIND    = 8'h06;
  localparam logic [7:0] REG_GRANT_COUNT = 8'h07;
  localparam logic [7:0] REG_BIST_RESULT = 8'h08;

  // BLOCKER KINDS
  localparam logic [1:0] BLOCK_BISNP   = 2'd0;   // index is a BISnp-tracker entry
  localparam logic [1:0] BLOCK_TRACKER = 2'd1;   // index is a request-tracker entry
  localparam logic [1:0] BLOCK_CREDIT  = 2'd2;   // index bit 0 is the credit class
  localparam logic [1:0] BLOCK_FULL    = 2'd3;   // no free tracker entry

  // RECORD LAYOUT
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0]  tag;
    logic [3:0]        opcode;
    logic [3:0]        host;
  } record_t;

  // OPCODES
  // Class 0 (read) holds MemRd, MemRdData and MemSpecRd. Every other opcode, a reserved one
  // too, counts as class 1.
  function automatic logic opcode_class(input logic [3:0] opcode);
    return !(opcode == 4'd1 || opcode == 4'd2 || opcode == 4'd8);
  endfunction

  function automatic logic opcode_known(input logic [3:0] opcode);
    return opcode <= 4'd4 || (opcode >= 4'd8 && opcode <= 4'd10);
  endfunction

endpackage
