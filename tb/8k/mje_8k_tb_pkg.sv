// Troyes-MJE 8K testbench: the reference model at 8,192 build codes
package mje_8k_tb_pkg;
  import mje_tb_pkg::*;

  localparam int BUILD_CODES = 8192;
  localparam int PAYLOAD_PAIRS = BUILD_CODES / 2;

  // registers that the released model refuses as unused
  localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
  localparam logic [7:0] REG_REVISION = 8'h12;
  localparam logic [7:0] REG_BUILD_CAPACITY = 8'h13;
  localparam logic [31:0] REVISION_8K = 32'h0000_0300;

  // The released model's methods are not virtual, so the bench keeps a
  // handle of this class and reaches every override through it. Released
  // bench code that calls through the base handle only touches what both
  // share: queues, flags, counters and the map.
  class mje_8k_tb_model extends mje_tb_model;
    logic [31:0] payload_entry[BUILD_CODES];
    bit payload_entry_known[BUILD_CODES];

    function new();
      super.new();
      foreach (payload_entry_known[i]) payload_entry_known[i] = 1'b0;
    endfunction

    function bit payload_present(int code);
      return payload_entry_known[code] && payload_entry[code][31];
    endfunction

    // Called at the first low sample of a reset, before the released reset
    // clears the list of payload writes that no answer has confirmed. The
    // other half of such a write's word stays known.
    function void lose_unconfirmed_payload();
      if (bist_running) begin
        foreach (payload_entry_known[i]) payload_entry_known[i] = 1'b0;
      end
      foreach (unconfirmed_pair[i]) lose_pair(unconfirmed_pair[i]);
      unconfirmed_pair.delete();
      unconfirmed_seq.delete();
    endfunction

    function void lose_pair(int pair);
      payload_entry_known[2 * pair] = 1'b0;
      payload_entry_known[2 * pair + 1] = 1'b0;
    endfunction

    function void process_item(logic cfg, logic [127:0] data, int edge_now, logic [31:0] lanes_seen);
      if (cfg) process_packet(data, edge_now, lanes_seen);
      else process_beat(data, edge_now);
    endfunction

    function void process_beat(logic [127:0] data, int edge_now);
      expect_t item;
      int lanes;
      bit conflict_free;
      logic [7:0] map_banks;
      logic [7:0] payload_banks;
      if (bist_running || (!map_valid && !merging)) begin
        no_map += 8;
        errors[FLAG_NO_MAP] = 1'b1;
        row += 8;
        return;
      end
      merge_finished();
      item = '0;
      lanes = 0;
      conflict_free = 1'b1;
      map_banks = '0;
      payload_banks = '0;
      for (int k = 0; k < 8; k++) begin
        logic [15:0] code;
        logic [15:0] rebased;
        int build_code;
        code = data[16 * k +: 16];
        rebased = code - code_base;
        if (code < code_base || int'(rebased) >= probe_size) begin
          range_miss++;
          conflict_free = 1'b0;
          continue;
        end
        if (!map_known[rebased[12:0]]) begin
          fault($sformatf("bench: lookup of map entry %0d, which no merge has defined", rebased));
          continue;
        end
        if (map_banks[rebased[2:0]]) conflict_free = 1'b0;
        map_banks[rebased[2:0]] = 1'b1;
        build_code = map_code[rebased[12:0]];
        if (build_code < 0) begin
          conflict_free = 1'b0;
          continue;
        end
        if (payload_banks[build_code[3:1]]) conflict_free = 1'b0;
        payload_banks[build_code[3:1]] = 1'b1;
        if (!payload_entry_known[build_code]) begin
          fault($sformatf("bench: lookup of payload entry %0d, which is not known", build_code));
          continue;
        end
        if (payload_entry[build_code][31]) begin
          item.data[64 * lanes +: 64] = {row + 32'(k), 1'b1, join_kind ? 31'd0 : payload_entry[build_code][30:0]};
          lanes++;
        end
      end
      row += 8;
      if (lanes > 0) begin
        item.cfg = 1'b0;
        item.count = 4'(lanes);
        item.care = '1;
        item.source_edge = edge_now;
        item.conflict_free = conflict_free;
        item.tag = -1;
        expect_q.push_back(item);
        lanes_expected += 32'(lanes);
      end
    endfunction

    // The stall counter is answered without a value check, since only the
    // stall testbench of the released part keeps that count.
    function void read_register(logic [7:0] address, int tag, logic [31:0] lanes_seen, int edge_now);
      case (address)
        REG_PROBE_STALL_COUNT: answer(address, 32'd0, 32'd0, 0, 0, 0, tag);
        REG_REVISION: answer(address, REVISION_8K, '1, 0, 0, 0, tag);
        REG_BUILD_CAPACITY: answer(address, 32'(BUILD_CODES), '1, 0, 0, 0, tag);
        default: super.read_register(address, tag, lanes_seen, edge_now);
      endcase
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] value);
      logic [5:0] flags;
      if (address != REG_BUILD_SIZE) begin
        super.write_register(address, value);
        return;
      end
      flags = '0;
      check_merge_certain();
      if (merging) flags[FLAG_BUSY] = 1'b1;
      if (value > 32'(BUILD_CODES)) flags[FLAG_SIZE_RANGE] = 1'b1;
      if (flags != 0) refuse(flags);
      else build_size = int'(value[13:0]);
    endfunction

    function void bist_start(int edge_now);
      int accepted;
      accepted = bists_accepted;
      super.bist_start(edge_now);
      if (bists_accepted == accepted) return;
      foreach (payload_entry[i]) begin
        payload_entry[i] = '0;
        payload_entry_known[i] = 1'b1;
      end
    endfunction

    function void process_packet(logic [127:0] data, int edge_now, logic [31:0] lanes_seen);
      logic [11:0] pair;
      pair = data[27:16];
      case (data[3:0])
        OP_REG_WRITE: write_register(data[15:8], data[63:32]);
        OP_REG_READ: read_register(data[15:8], int'(data[127:96]), lanes_seen, edge_now);
        OP_PAYLOAD_WRITE: begin
          check_bist_certain(edge_now);
          if (bist_running) begin
            refuse(6'(1 << FLAG_BUSY));
          end else begin
            payload_entry[2 * pair] = data[95:64];
            payload_entry[2 * pair + 1] = data[127:96];
            payload_entry_known[2 * pair] = 1'b1;
            payload_entry_known[2 * pair + 1] = 1'b1;
            unconfirmed_pair.push_back(int'(pair));
            unconfirmed_seq.push_back(write_seq++);
          end
        end
        OP_MERGE_START: merge_start(edge_now);
        OP_BIST_START: bist_start(edge_now);
        default: refuse(6'(1 << FLAG_BAD_PACKET));
      endcase
    endfunction
  endclass

endpackage
