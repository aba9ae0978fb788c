// Troyes-MJE shared sizes and packet encodings
package mje_pkg;

  // Datapath sizes
  localparam int LANES = 8;
  localparam int ROB_ROWS = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAP_OUT_DEPTH = 3;

  localparam int CODE_BITS = 16;
  localparam int BEAT_CODES = 8;
  localparam int ROW_BITS = 32;
  localparam int BIST_MEMORIES = 20;

  // Size limits
  localparam int PROBE_SIZE_MAX = 8192;

  // Packet opcodes
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_PAYLOAD_WRITE = 4'd3;
  localparam logic [3:0] OP_MERGE_START = 4'd4;
  localparam logic [3:0] OP_BIST_START = 4'd5;

  // Register addresses
  localparam logic [7:0] REG_CODE_BASE = 8'h00;
  localparam logic [7:0] REG_PROBE_SIZE = 8'h01;
  localparam logic [7:0] REG_BUILD_SIZE = 8'h02;
  localparam logic [7:0] REG_JOIN_KIND = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;
  localparam logic [7:0] REG_BIST_FAIL = 8'h06;
  localparam logic [7:0] REG_ROW_COUNT = 8'h08;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h09;
  localparam logic [7:0] REG_RANGE_MISS_COUNT = 8'h0A;
  localparam logic [7:0] REG_NO_MAP_COUNT = 8'h0B;
  localparam logic [7:0] REG_DICT_ERROR_COUNT = 8'h0C;
  localparam logic [7:0] REG_REFUSED_COUNT = 8'h0D;
  localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
  localparam logic [7:0] REG_REVISION = 8'h12;
  localparam logic [7:0] REG_BUILD_CAPACITY = 8'h13;

  // Error flag bits
  localparam int ERR_NO_MAP = 0;
  localparam int ERR_DICT_FORMAT = 1;
  localparam int ERR_SIZE_RANGE = 2;
  localparam int ERR_BUSY = 3;
  localparam int ERR_BAD_PACKET = 4;
  localparam int ERR_PAYLOAD_LOST = 5;
  localparam int ERROR_FLAGS = 6;

  // BIST_FAIL bit positions
  localparam int FAIL_MAP_LSB = 0;
  localparam int FAIL_PAYLOAD_LSB = 8;
  localparam int FAIL_STAGING_LSB = 16;

endpackage
