// Constants shared by the Kediri-DCE units.
package kd_pkg;

  // HOST PACKET TYPES
  localparam logic [1:0] HOST_DATA     = 2'd0;
  localparam logic [1:0] HOST_FILEMARK = 2'd1;
  localparam logic [1:0] HOST_CONFIG   = 2'd2;
  localparam logic [1:0] HOST_RESERVED = 2'd3;

  // ITEM KINDS
  localparam logic [1:0] ITEM_BYTE     = 2'd0;
  localparam logic [1:0] ITEM_EMPTY    = 2'd1;
  localparam logic [1:0] ITEM_FILEMARK = 2'd2;

  // EGRESS WORD TYPES
  localparam logic [1:0] WORD_DATA   = 2'd0;
  localparam logic [1:0] WORD_INDEX  = 2'd1;
  localparam logic [1:0] WORD_STATUS = 2'd2;

  // CONTROL SYMBOL CODES
  localparam logic [3:0] CODE_END       = 4'd0;
  localparam logic [3:0] CODE_END_FLUSH = 4'd1;
  localparam logic [3:0] CODE_FILEMARK  = 4'd2;
  localparam logic [3:0] CODE_SCHEME_LZ = 4'd3;
  localparam logic [3:0] CODE_SCHEME_RAW = 4'd4;

  // INDEX ENTRY FLAGS
  localparam int FLAG_START    = 0;
  localparam int FLAG_END      = 1;
  localparam int FLAG_FILEMARK = 2;
  localparam int FLAG_FLUSHED  = 3;
  localparam int FLAG_EMPTY    = 4;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_STEP_BASE      = 8'h02;
  localparam logic [7:0] REG_STEP_SHIFT     = 8'h03;
  localparam logic [7:0] REG_STEP_HYST      = 8'h04;
  localparam logic [7:0] REG_STEP_DWELL     = 8'h05;
  localparam logic [7:0] REG_STATUS         = 8'h08;
  localparam logic [7:0] REG_RECORDS        = 8'h09;
  localparam logic [7:0] REG_BYTES_IN       = 8'h0A;
  localparam logic [7:0] REG_WORDS_OUT      = 8'h0B;
  localparam logic [7:0] REG_FILL           = 8'h0C;
  localparam logic [7:0] REG_RESERVED_BEATS = 8'h0D;

  localparam logic [15:0] ID_VALUE = 16'h4B44;

  // MATCH RULES
  localparam int WINDOW_BYTES  = 1024;
  localparam int MAX_DISTANCE  = 1020;
  localparam int COMPARE_BYTES = 4;
  localparam int MIN_COPY      = 2;
  localparam int MAX_COPY      = 271;
  localparam int CHECK_BYTES   = 32;
  localparam int RETURN_MARGIN = 16;

  // SEGMENTS
  localparam int SEGMENT_WORDS   = 1024;
  localparam int SEGMENT_ENTRIES = 256;

endpackage
