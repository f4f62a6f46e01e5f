package rld_pkg;

  // event fields, two events per ingest word, event 0 in bits 31:0 goes first
  localparam int EVENT_BITS = 32;
  localparam int PIXEL_BITS = 11;
  localparam int TDC_BITS = 12;
  localparam int PIXEL_LSB = 0;
  localparam int TDC_LSB = 11;
  localparam int FLAG_PRESENT = 23;
  localparam int FLAG_ERROR = 24;

  // pixel record, as held in a combining entry and in a bank
  localparam int RECORD_BITS = 64;
  localparam int GATE_A_BITS = 14;
  localparam int GATE_B_BITS = 14;
  localparam int BACKGROUND_BITS = 10;
  localparam int MOMENT_BITS = 26;
  localparam int GATE_A_LSB = 0;
  localparam int GATE_B_LSB = 14;
  localparam int BACKGROUND_LSB = 28;
  localparam int MOMENT_LSB = 38;

  // bank-local record address {macro, word[7:0], half}
  localparam int RECORD_ADDR_BITS = 10;
  localparam int WORD_ADDR_BITS = 8;

  // event classes
  localparam logic [1:0] CLASS_REJECT = 2'd0;
  localparam logic [1:0] CLASS_GATE_A = 2'd1;
  localparam logic [1:0] CLASS_GATE_B = 2'd2;
  localparam logic [1:0] CLASS_BACKGROUND = 2'd3;

  // ring packet: eight nibbles, most significant first
  localparam int PACKET_BITS = 32;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_DONE = 4'h9;
  localparam logic [3:0] OP_READ_DATA = 4'hA;

  // result word
  localparam int RESULT_BITS = 48;
  localparam logic [15:0] LIFETIME_INVALID = 16'hFFFF;

  // bank-local address of a quadrant pixel {row[4:0], column[5:0]}
  function automatic logic [RECORD_ADDR_BITS-1:0] record_address(input logic [PIXEL_BITS-1:0] pixel);
    logic [5:0] column;
    logic [4:0] row;
    column = pixel[5:0];
    row = pixel[10:6];
    return {column[1] ^ row[1], row, column[5:3], column[2]};
  endfunction

  function automatic logic pixel_bank(input logic [PIXEL_BITS-1:0] pixel);
    return pixel[0] ^ pixel[6];
  endfunction

endpackage
