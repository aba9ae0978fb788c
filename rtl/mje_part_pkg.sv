// Troyes-MJE part sizes: the released die, 4,096 build codes
package mje_part_pkg;

  // Build side
  localparam int BUILD_SIZE_MAX = 4096;
  localparam int BUILD_CODE_BITS = $clog2(BUILD_SIZE_MAX);
  localparam int BUILD_SIZE_BITS = BUILD_CODE_BITS + 1;
  localparam int PAIR_INDEX_BITS = BUILD_CODE_BITS - 1;

  // Payload banks: 256 words of PAYLOAD_ENTRIES 32-bit entries
  localparam int PAYLOAD_ENTRIES = 2;
  localparam int PAYLOAD_ENTRY_BITS = $clog2(PAYLOAD_ENTRIES);
  localparam int PAYLOAD_WORD_BITS = 32 * PAYLOAD_ENTRIES;

  // A word of more than two entries takes a pair by read-modify-write.
  localparam bit PAYLOAD_READ_MODIFY_WRITE = PAYLOAD_ENTRIES > 2;

  // entry of a build code in its payload word
  function automatic logic [PAYLOAD_ENTRY_BITS-1:0] payload_entry(logic [BUILD_CODE_BITS-1:0] code);
    return code[0];
  endfunction

  // Release of the layers that the die carries, read from REVISION: major
  // number in bits 15:8, minor in bits 7:0
  localparam logic [7:0] REVISION_MAJOR = 8'd3;
  localparam logic [7:0] REVISION_MINOR = 8'd0;

  // The released die has no BUILD_CAPACITY register.
  localparam bit CAPACITY_REGISTER = 1'b0;

endpackage
