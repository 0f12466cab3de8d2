// Sabah-LSU shared constants

package lsu_pkg;

  // Addresses
  localparam int ADDRESS_BITS = 48;
  localparam int LINE_BITS = 42;

  // Opcode fields
  localparam int OP_STORE = 3;
  localparam int OP_SIGNED = 2;
  localparam logic [3:0] OP_FLUSH = 4'b0111;

  // Line buffer slots
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;

  // Reuse window
  localparam int WINDOW = 4;

  // Staging entries
  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 2;
  localparam int STORE_ENTRY_LIMIT = 3;

  // Lane map entry, one field of 15 bits per lane, then the header
  localparam int MAP_BITS = 256;
  localparam int MAP_DEPTH = 64;
  localparam int LANE_FIELD_BITS = 15;
  localparam int FIELD_SLOT = 0;
  localparam int FIELD_WORD = 7;
  localparam int FIELD_BYTE = 11;
  localparam int FIELD_DONE = 13;
  localparam int FIELD_FAULT = 14;
  localparam int HEADER_BOUND = 0;
  localparam int HEADER_LINES = 7;
  localparam int HEADER_OP = 12;

  // Request queue word
  localparam int QUEUE_DEPTH = 128;
  localparam int QUEUE_BITS = 64;
  localparam int QUEUE_WRITE = 63;
  localparam int QUEUE_LAST = 62;
  localparam int QUEUE_LINE = 20;
  localparam int QUEUE_BUCKET = 7;
  localparam int QUEUE_SLOT = 0;

endpackage
