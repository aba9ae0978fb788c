// Troyes-MJE part sizes: the derivative troyes_mje_8k, 8,192 build codes
package mje_part_pkg;

  // Build side
  localparam int BUILD_SIZE_MAX = 8192;
  localparam int BUILD_CODE_BITS = $clog2(BUILD_SIZE_MAX);
  localparam int BUILD_SIZE_BITS = BUILD_CODE_BITS + 1;
  localparam int PAIR_INDEX_BITS = BUILD_CODE_BITS - 1;

  // Payload banks: 256 words of PAYLOAD_ENTRIES 32-bit entries
  localparam int PAYLOAD_ENTRIES = 4;
  localparam int PAYLOAD_ENTRY_BITS = $clog2(PAYLOAD_ENTRIES);
  localparam int PAYLOAD_WORD_BITS = 32 * PAYLOAD_ENTRIES;

  // A word of more than two entries takes a pair by read-modify-write.
  localparam bit PAYLOAD_READ_MODIFY_WRITE = PAYLOAD_ENTRIES > 2;

  // Code b sits in bank b[3:1] and word b[11:4] as on the released die, and
  // bit 12 picks the upper half of the word, so pairs w and w + 2,048 share
  // a word.
  function automatic logic [PAYLOAD_ENTRY_BITS-1:0] payload_entry(logic [BUILD_CODE_BITS-1:0] code);
    return {code[12], code[0]};
  endfunction

  // REVISION reads 3.0, and BUILD_CAPACITY tells the parts apart.
  localparam logic [7:0] REVISION_MAJOR = 8'd3;
  localparam logic [7:0] REVISION_MINOR = 8'd0;
  localparam bit CAPACITY_REGISTER = 1'b1;

endpackage
