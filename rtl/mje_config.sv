// Configuration decoder and probe dispatch.
// Probe beats leave the input register for the lookup while the map is
// valid, wait while a merge builds it, and are dropped and counted while it
// is absent with no merge running. A configuration packet acts only once the
// lookup is empty, so register writes, payload writes, merge and BIST starts
// never meet rows in flight, and a read answer never overtakes a result.
module mje_config
  import mje_pkg::*, mje_part_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tree_idle,
  input  logic         port_enable,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [127:0] probe_data,
  input  logic         probe_cfg,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_codes,
  output logic [ROW_BITS-1:0] beat_row,
  output logic         flush_hint,
  input  logic         lookup_idle,

  output logic [CODE_BITS-1:0] code_base,
  output logic [13:0]  probe_size,
  output logic [BUILD_SIZE_BITS-1:0] build_size,
  output logic         semi_join,

  output logic         answer_valid,
  input  logic         answer_ready,
  output logic [63:0]  answer_data,

  output logic         pay_wr_valid,
  output logic [PAIR_INDEX_BITS-1:0] pay_wr_index,
  output logic [63:0]  pay_wr_data,

  input  logic [3:0]   range_miss_inc,
  input  logic [3:0]   result_lanes_inc,

  output logic         merge_start,
  input  logic         merge_active,
  input  logic [1:0]   dict_error_inc,

  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic [BIST_MEMORIES-1:0] bist_fail
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_cfg;
  logic         head_take;

  logic         map_valid;
  logic         merge_pending;
  logic         merge_done;
  logic         bist_busy;
  logic         bist_clearing;

  logic         beat_held;
  logic         beat_sent;
  logic         beat_drop;
  logic         beat_taken;
  logic         packet_go;
  logic         payload_hold;

  logic [3:0]   opcode;
  logic [7:0]   reg_address;
  logic [31:0]  value;
  logic         op_write;
  logic         op_read;
  logic         op_payload;
  logic         op_merge;
  logic         op_bist;
  logic         op_unknown;
  logic         size_write;
  logic         writable;
  logic         readable;
  logic         refuse_size;
  logic         refuse_busy;
  logic         refuse_bad;
  logic         refused;
  logic         accept;
  logic [31:0]  read_value;

  logic [ERROR_FLAGS-1:0] errors;
  logic [ERROR_FLAGS-1:0] error_set;
  logic [ERROR_FLAGS-1:0] error_clear;

  logic [31:0]  row_count;
  logic [31:0]  result_count;
  logic [3:0]   result_lanes_taken;
  logic [31:0]  range_miss_count;
  logic [31:0]  no_map_count;
  logic [31:0]  dict_error_count;
  logic [31:0]  refused_count;
  logic [31:0]  probe_stall_count;

  // Input register and skid
  mje_config_input u_input (
    .clk         (clk),
    .rst         (rst),
    .port_enable (port_enable),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_data  (probe_data),
    .probe_cfg   (probe_cfg),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_cfg    (head_cfg),
    .head_take   (head_take)
  );

  // Dispatch
  // Nothing leaves the head while an answer waits for the lookup, so later
  // rows cannot reach the output stage ahead of it. A packet also waits
  // while a reset is in the tree, because one taken at the first low sample
  // of rst_n could otherwise write a memory before the units reset. A beat
  // writes no memory, and the reset clears whatever it started.
  assign beat_held  = head_valid & ~head_cfg & ~answer_valid & ~payload_hold;
  assign beat_valid = beat_held & map_valid;
  assign beat_sent  = beat_valid & beat_ready;
  assign beat_drop  = beat_held & ~map_valid & ~merge_pending;
  assign beat_taken = beat_sent | beat_drop;
  assign packet_go  = head_valid & head_cfg & ~answer_valid & lookup_idle & ~payload_hold & tree_idle;
  assign head_take  = beat_taken | packet_go;

  assign beat_codes = head_data;
  assign beat_row   = row_count;
  assign flush_hint = head_valid & head_cfg;

  // Packet decode
  assign opcode      = head_data[3:0];
  assign reg_address = head_data[15:8];
  assign value       = head_data[63:32];

  assign op_write   = opcode == OP_REG_WRITE;
  assign op_read    = opcode == OP_REG_READ;
  assign op_payload = opcode == OP_PAYLOAD_WRITE;
  assign op_merge   = opcode == OP_MERGE_START;
  assign op_bist    = opcode == OP_BIST_START;
  assign op_unknown = ~(op_write | op_read | op_payload | op_merge | op_bist);

  assign size_write = op_write & ((reg_address == REG_PROBE_SIZE) | (reg_address == REG_BUILD_SIZE));

  always_comb begin
    case (reg_address)
      REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND, REG_ERRORS: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  always_comb begin
    case (reg_address)
      REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
      REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
      REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
      REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT,
      REG_REVISION: readable = 1'b1;
      REG_BUILD_CAPACITY: readable = CAPACITY_REGISTER;
      default: readable = 1'b0;
    endcase
  end

  // Refusals
  // The size limits apply to the whole 32-bit value, so a large value never
  // slips through by wrapping into the field.
  assign bist_busy = bist_start | bist_running;

  assign refuse_size = op_write
                     & (((reg_address == REG_PROBE_SIZE) & (value > PROBE_SIZE_MAX))
                      | ((reg_address == REG_BUILD_SIZE) & (value > BUILD_SIZE_MAX)));
  assign refuse_busy = (size_write & merge_pending)
                     | (op_merge & (merge_pending | bist_busy))
                     | (op_payload & bist_busy)
                     | (op_bist & (merge_pending | bist_busy));
  assign refuse_bad  = op_unknown
                     | (op_write & ~writable)
                     | (op_read & ~readable);
  assign refused     = refuse_size | refuse_busy | refuse_bad;
  assign accept      = packet_go & ~refused;

  // Register reads
  // The fail flags read as 0 until the collars have seen the clear pulse.
  always_comb begin
    read_value = 32'd0;
    case (reg_address)
      REG_CODE_BASE:        read_value[15:0] = code_base;
      REG_PROBE_SIZE:       read_value[13:0] = probe_size;
      REG_BUILD_SIZE:       read_value[BUILD_SIZE_BITS-1:0] = build_size;
      REG_JOIN_KIND:        read_value[0] = semi_join;
      REG_STATUS:           read_value[3:0] = {bist_done & ~bist_start, bist_busy, merge_pending, map_valid};
      REG_ERRORS:           read_value[ERROR_FLAGS-1:0] = errors;
      REG_BIST_FAIL:        read_value[19:0] = (bist_start | bist_clearing) ? 20'd0 : bist_fail;
      REG_ROW_COUNT:        read_value = row_count;
      REG_RESULT_COUNT:     read_value = result_count;
      REG_RANGE_MISS_COUNT: read_value = range_miss_count;
      REG_NO_MAP_COUNT:     read_value = no_map_count;
      REG_DICT_ERROR_COUNT: read_value = dict_error_count;
      REG_REFUSED_COUNT:    read_value = refused_count;
      REG_PROBE_STALL_COUNT: read_value = probe_stall_count;
      REG_REVISION:         read_value[15:0] = {REVISION_MAJOR, REVISION_MINOR};
      REG_BUILD_CAPACITY:   read_value = CAPACITY_REGISTER ? 32'(BUILD_SIZE_MAX) : 32'd0;
      default:              read_value = 32'd0;
    endcase
  end

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      code_base  <= 16'd0;
      probe_size <= 14'd0;
      build_size <= '0;
      semi_join  <= 1'b0;
    end else if (accept && op_write) begin
      case (reg_address)
        REG_CODE_BASE:  code_base  <= value[15:0];
        REG_PROBE_SIZE: probe_size <= value[13:0];
        REG_BUILD_SIZE: build_size <= value[BUILD_SIZE_BITS-1:0];
        REG_JOIN_KIND:  semi_join  <= value[0];
        default: ;
      endcase
    end
  end

  // Answers
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else if (packet_go && op_read) begin
      answer_valid <= 1'b1;
    end else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_go && op_read) begin
      answer_data <= {24'd0, reg_address, refused ? 32'd0 : read_value};
    end
  end

  // Payload writes
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_wr_valid <= 1'b0;
    end else begin
      pay_wr_valid <= accept & op_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && op_payload) begin
      pay_wr_index <= head_data[16 +: PAIR_INDEX_BITS];
      pay_wr_data  <= head_data[127:64];
    end
  end

  // Payload read-modify-write
  // A bank of four entries a word reads the word in the cycle after the
  // write leaves here and writes it back in the next. Nothing is taken in
  // the cycle after a payload write, so a second pair of the same word, a
  // lookup or a BIST start never meets the word between read and write, and
  // pay_wr_index and pay_wr_data hold until the write-back.
  if (PAYLOAD_READ_MODIFY_WRITE) begin : payload_gap
    always_ff @(posedge clk) begin
      if (rst) begin
        payload_hold <= 1'b0;
      end else begin
        payload_hold <= accept & op_payload;
      end
    end
  end else begin : payload_direct
    assign payload_hold = 1'b0;
  end

  // Merge and BIST starts
  // merge_pending covers the gap between the start pulse and merge_active,
  // and the cycle after merge_active falls, so a waiting beat is never
  // dropped on the way to a valid map.
  assign merge_done = merge_pending & ~merge_start & ~merge_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_start   <= 1'b0;
      bist_start    <= 1'b0;
      bist_clearing <= 1'b0;
      merge_pending <= 1'b0;
      map_valid     <= 1'b0;
    end else begin
      merge_start   <= accept & op_merge;
      bist_start    <= accept & op_bist;
      bist_clearing <= bist_start;
      if (accept && (op_merge || op_bist)) begin
        map_valid <= 1'b0;
      end else if (merge_done) begin
        map_valid <= 1'b1;
      end
      if (accept && op_merge) begin
        merge_pending <= 1'b1;
      end else if (merge_done) begin
        merge_pending <= 1'b0;
      end
    end
  end

  // Error flags
  always_comb begin
    error_set = '0;
    error_set[ERR_NO_MAP]       = beat_drop;
    error_set[ERR_DICT_FORMAT]  = dict_error_inc != 2'd0;
    error_set[ERR_SIZE_RANGE]   = packet_go & refuse_size;
    error_set[ERR_BUSY]         = packet_go & refuse_busy;
    error_set[ERR_BAD_PACKET]   = packet_go & refuse_bad;
    error_set[ERR_PAYLOAD_LOST] = accept & op_bist;
  end

  assign error_clear = (accept && op_write && reg_address == REG_ERRORS) ? value[ERROR_FLAGS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // Row number
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 32'd0;
    end else if (accept && op_merge) begin
      row_count <= 32'd0;
    end else if (beat_taken) begin
      row_count <= row_count + BEAT_CODES;
    end
  end

  // Event counters
  // The result lanes are registered before they are counted, because
  // result_ready arrives late from the east edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_lanes_taken <= 4'd0;
      result_count     <= 32'd0;
      range_miss_count <= 32'd0;
      no_map_count     <= 32'd0;
      dict_error_count <= 32'd0;
      refused_count    <= 32'd0;
    end else begin
      result_lanes_taken <= result_lanes_inc;
      result_count     <= result_count + 32'(result_lanes_taken);
      range_miss_count <= range_miss_count + 32'(range_miss_inc);
      dict_error_count <= dict_error_count + 32'(dict_error_inc);
      if (beat_drop) begin
        no_map_count <= no_map_count + BEAT_CODES;
      end
      if (packet_go && refused) begin
        refused_count <= refused_count + 32'd1;
      end
    end
  end

  // Probe stall counter
  // Every edge at which the probe port offers a beat and the block does not
  // take it, whatever holds the stream. It counts at the edge itself, so a
  // read always includes the stalls before the packet acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_stall_count <= 32'd0;
    end else if (probe_valid && !probe_ready) begin
      probe_stall_count <= probe_stall_count + 32'd1;
    end
  end

endmodule
