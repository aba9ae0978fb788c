// Troyes-MJE testbench: items transferred at the first low sample of rst_n
`timescale 1ns/1ps

package mje_tb_reset_edge_pkg;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;

  localparam int TABLE_PAIRS = 32;
  localparam int TABLE_CODES = 2 * TABLE_PAIRS;

  class mje_tb_reset_edge_bench extends mje_tb_bench;
    // the item that the last first low sample transferred
    bit taken_at_reset = 1'b0;
    probe_item_t item_at_reset;

    int reset_cases = 0;
    int skid_cases = 0;
    int head_hold = 0;

    function new();
      super.new();
      max_cycles = 20000;
    endfunction

    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
                                 logic [511:0] seen_data, bit released);
      if (first_low) begin
        taken_at_reset = take_probe && probe_q.size() > 0;
        if (taken_at_reset) item_at_reset = probe_q[0];
      end
      super.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
                           seen_cfg, seen_count, seen_data, released);
    endfunction

    //--------------------------------------------------------------------------
    // items

    function logic [127:0] payload_packet(int pair);
      logic [127:0] data;
      data = packet(OP_PAYLOAD_WRITE);
      data[26:16] = 11'(pair);
      return data;
    endfunction

    function logic [127:0] write_packet(logic [7:0] address, logic [31:0] value);
      logic [127:0] data;
      data = packet(OP_REG_WRITE);
      data[15:8] = address;
      data[63:32] = value;
      return data;
    endfunction

    function logic [127:0] read_packet(logic [7:0] address);
      logic [127:0] data;
      data = packet(OP_REG_READ);
      data[15:8] = address;
      data[127:96] = 32'(next_tag++);
      return data;
    endfunction

    function logic [127:0] table_beat(int first);
      logic [127:0] data;
      for (int k = 0; k < 8; k++) data[16 * k +: 16] = 16'((first + k) % TABLE_CODES);
      return data;
    endfunction

    function logic [31:0] present_entry();
      return {1'b1, 31'($urandom)};
    endfunction

    // A payload write at the reset edge carries entries that differ from
    // those just loaded, so that a write that lands shows in the lookups.
    function logic [127:0] fresh_entries(logic cfg, logic [127:0] data);
      int pair;
      if (!cfg || data[3:0] != OP_PAYLOAD_WRITE) return data;
      pair = int'(data[26:16]);
      for (int half = 0; half < 2; half++) begin
        data[64 + 32 * half +: 32] = {1'b1, model.payload[2 * pair + half][30:0] ^ 31'($urandom_range(32'h7fff_ffff, 1))};
      end
      return data;
    endfunction

    // Eight beats over the 64 codes with no two codes of a beat on one map
    // bank or one payload bank, so that the stream never stalls
    function void send_clean_beats();
      for (int i = 0; i < 8; i++) begin
        logic [15:0] codes[8];
        foreach (codes[k]) begin
          int bank;
          bank = (k + i) % 8;
          codes[k] = 16'(16 * ((i + k) % 4) + 8 * (bank[1] ^ bank[0]) + bank);
        end
        send_codes(codes);
      end
    endfunction

    //--------------------------------------------------------------------------
    // table and registers

    // New present entries for pairs 0 to 31. The read behind them confirms
    // the writes, so the model keeps the pairs known through the reset.
    task load_table();
      for (int pair = 0; pair < TABLE_PAIRS; pair++) send_payload(pair, present_entry(), present_entry());
      void'(send_read(REG_ERRORS));
      drain();
    endtask

    // Equal dictionaries of 64 entries give build code p for probe code p,
    // and every code of the table is then looked up. The sizes go first.
    task look_up_table(string name);
      mje_tb_job job;
      int plan[$];
      longint lanes_before;
      for (int i = 0; i < TABLE_CODES; i++) plan.push_back(0);
      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0, 0);
      lanes_before = result_lanes;
      start_job(job);
      send_codes('{16'd2, 16'd3, 16'd10, 16'd21, 16'd36, 16'd47, 16'd52, 16'd63});
      send_code_run(0, TABLE_CODES);
      drain();
      if (result_lanes - lanes_before != TABLE_CODES + 8) begin
        fail($sformatf("%s: %0d result lanes from the table, expected %0d", name, result_lanes - lanes_before,
                       TABLE_CODES + 8));
      end
    endtask

    // Every register read back to back, each against its value after reset
    // or after the lookups of the table
    task expect_registers(string name, bit looked_up);
      logic [7:0] addresses[13] = '{REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
                                     REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
                                     REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
                                     REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT};
      logic [31:0] expected[13];
      int tags[13];
      foreach (expected[i]) expected[i] = '0;
      if (looked_up) begin
        expected[1] = TABLE_CODES;
        expected[2] = TABLE_CODES;
        expected[4] = 32'd1;
        expected[7] = TABLE_CODES + 8;
        expected[8] = TABLE_CODES + 8;
      end
      foreach (addresses[i]) tags[i] = send_read(addresses[i]);
      drain();
      foreach (addresses[i]) begin
        if (answer_value[tags[i]] !== expected[i]) begin
          fail($sformatf("%s: register %02h reads %08h, expected %08h", name, addresses[i],
                         answer_value[tags[i]], expected[i]));
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // resets

    // One low sample of rst_n at the edge that transfers the item. The next
    // item is offered through the reset and must be taken at the first edge
    // with probe_ready high.
    task reset_taking(string name, logic cfg, logic [127:0] data);
      int start_resets;
      start_resets = resets;
      reset_on_offer = 1'b1;
      send_item(cfg, data);
      while (resets == start_resets) @(tick);
      reset_cases++;
      if (!taken_at_reset) begin
        fail($sformatf("bench: %s: the item was not transferred at the reset edge %0d", name, reset_first_edge));
      end else if (item_at_reset.cfg !== cfg || item_at_reset.data !== data) begin
        fail($sformatf("bench: %s: another item was transferred at the reset edge", name));
      end
      check_first_take = 1'b1;
    endtask

    // The item at the reset edge must leave no trace. STATUS is read in the
    // first cycle with probe_ready high, then every register, and then the
    // table is looked up. With sizes_first the size writes go first.
    task reset_case(string name, logic cfg, logic [127:0] data, bit sizes_first = 1'b0);
      load_table();
      reset_taking(name, cfg, fresh_entries(cfg, data));
      $display("%s: taken at the reset edge %0d", name, reset_first_edge);
      check_after_reset(name, sizes_first);
    endtask

    task check_after_reset(string name, bit sizes_first);
      int tag;
      logic [31:0] status;
      if (sizes_first) begin
        look_up_table(name);
      end else begin
        tag = send_read(REG_STATUS);
        wait_answer(tag, status);
        if (status !== 32'd0) fail($sformatf("%s: STATUS %08h in the first read after the reset, expected 0", name, status));
        expect_registers(name, 1'b0);
        look_up_table(name);
      end
      expect_registers(name, 1'b1);
      $display("%s: registers and the table of %0d codes checked up to edge %0d", name, TABLE_CODES, edge_count);
    endtask

    //--------------------------------------------------------------------------
    // skid register

    // Edges that a packet spends in the head behind the clean beats. The
    // read behind it waits in the skid register and probe_ready stays low
    // until the head frees, so the second read behind it is taken at the
    // edge after the packet leaves. The map must be valid.
    task time_head_hold();
      int held;
      int first;
      int second;
      drain();
      send_clean_beats();
      held = send_read(REG_ROW_COUNT);
      first = send_read(REG_ROW_COUNT);
      second = send_read(REG_ROW_COUNT);
      drain();
      head_hold = read_take_edge[second] - 1 - read_take_edge[held];
      $display("packet behind the clean beats taken at edge %0d, reads behind it at %0d and %0d, so %0d edges in the head",
               read_take_edge[held], read_take_edge[first], read_take_edge[second], head_hold);
      if (read_take_edge[first] != read_take_edge[held] + 1 || head_hold < 3) begin
        fail($sformatf("bench: the packet behind the beats left the head after %0d edges", head_hold));
      end
    endtask

    // A code base write waits in the head behind the clean beats, and the
    // item is transferred `delay` edges after it. While delay is below
    // head_hold the item goes into the skid register, and at head_hold into
    // the head as it frees.
    task skid_case(string name, int delay, logic cfg, logic [127:0] data);
      int packet_edge;
      string place;
      load_table();
      send_clean_beats();
      send_write(REG_CODE_BASE, 32'($urandom_range(16'hffff, 1)));
      if (delay > 1) begin
        while (probe_q.size() > 0) @(tick);
        packet_edge = edge_count;
        step(delay - 2);
      end else begin
        while (probe_q.size() > 1) @(tick);
        packet_edge = edge_count + 1;
      end
      reset_taking(name, cfg, fresh_entries(cfg, data));
      if (reset_first_edge != packet_edge + delay) begin
        fail($sformatf("bench: %s: reset edge %0d, expected %0d", name, reset_first_edge, packet_edge + delay));
      end
      if (delay < head_hold) begin
        skid_cases++;
        place = "the skid register";
      end else begin
        place = "the head";
      end
      $display("%s: transferred %0d edges after the packet, into %s", name, reset_first_edge - packet_edge, place);
      check_after_reset(name, 1'b0);
    endtask

    //--------------------------------------------------------------------------
    // test

    task test_reset_edge();
      int pair;
      logic [127:0] data;

      // no map yet
      reset_case("probe beat with no map", 1'b0, table_beat(8));

      // the case that the decoder once wrote into the table
      reset_case("payload write of pair 1", 1'b1, payload_packet(1), 1'b1);
      pair = $urandom_range(TABLE_PAIRS - 1);
      reset_case($sformatf("payload write of pair %0d", pair), 1'b1, payload_packet(pair));

      // registers
      reset_case("write of CODE_BASE", 1'b1, write_packet(REG_CODE_BASE, 32'($urandom_range(16'hffff, 1))));
      reset_case("write of PROBE_SIZE", 1'b1, write_packet(REG_PROBE_SIZE, 32'($urandom_range(8192, 1))));
      reset_case("write of BUILD_SIZE", 1'b1, write_packet(REG_BUILD_SIZE, 32'($urandom_range(4096, 1))));
      reset_case("write of JOIN_KIND", 1'b1, write_packet(REG_JOIN_KIND, 32'd1));
      reset_case("read of CODE_BASE", 1'b1, read_packet(REG_CODE_BASE));
      reset_case("read of STATUS", 1'b1, read_packet(REG_STATUS));

      // starts, with the sizes of the last lookups in place
      reset_case("MERGE_START", 1'b1, packet(OP_MERGE_START));
      reset_case("BIST_START", 1'b1, packet(OP_BIST_START));

      // refused packets
      reset_case("opcode 0", 1'b1, packet(4'd0));
      data = packet(4'($urandom_range(15, 6)));
      reset_case($sformatf("opcode %0d", data[3:0]), 1'b1, data);
      reset_case("write to BIST_FAIL", 1'b1, write_packet(REG_BIST_FAIL, $urandom));

      // a beat with the map valid
      reset_case("probe beat", 1'b0, table_beat(24));

      // behind a full head, and then as the head frees
      time_head_hold();
      for (int delay = 1; delay <= head_hold; delay++) begin
        pair = (7 * delay) % TABLE_PAIRS;
        skid_case($sformatf("payload write of pair %0d behind a waiting packet", pair), delay, 1'b1,
                  payload_packet(pair));
      end
      skid_case("BIST_START behind a waiting packet", 1, 1'b1, packet(OP_BIST_START));
      skid_case("probe beat behind a waiting packet", 1, 1'b0, table_beat(40));
    endtask

    task run_test();
      case (test_name)
        "reset_edge": test_reset_edge();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      step(20);
      if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came", model.expect_q.size()));
      $display("%0d resets with an item at the reset edge, %0d of the items into the skid register", reset_cases, skid_cases);
      if (skid_cases < 2) fail($sformatf("bench: only %0d items went into the skid register", skid_cases));
      summary();
    endtask
  endclass

endpackage

module troyes_mje_tb_reset_edge;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;
  import mje_tb_reset_edge_pkg::*;

  // clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic bdict_valid = 1'b0;
  logic bdict_ready;
  logic [127:0] bdict_data = '0;
  logic [4:0] bdict_len = '0;
  logic bdict_last = 1'b0;
  logic pdict_valid = 1'b0;
  logic pdict_ready;
  logic [127:0] pdict_data = '0;
  logic [4:0] pdict_len = '0;
  logic pdict_last = 1'b0;
  logic probe_valid = 1'b0;
  logic probe_ready;
  logic [127:0] probe_data = '0;
  logic probe_cfg = 1'b0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [511:0] result_data;
  logic [3:0] result_count;
  logic result_cfg;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  troyes_mje dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bdict_valid  (bdict_valid),
    .bdict_ready  (bdict_ready),
    .bdict_data   (bdict_data),
    .bdict_len    (bdict_len),
    .bdict_last   (bdict_last),
    .pdict_valid  (pdict_valid),
    .pdict_ready  (pdict_ready),
    .pdict_data   (pdict_data),
    .pdict_len    (pdict_len),
    .pdict_last   (pdict_last),
    .probe_valid  (probe_valid),
    .probe_ready  (probe_ready),
    .probe_data   (probe_data),
    .probe_cfg    (probe_cfg),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_count (result_count),
    .result_cfg   (result_cfg),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  mje_tb_reset_edge_bench bench;

  // handshakes seen at the last sample; they happen at the next edge
  logic rst_at_edge = 1'b0;
  bit reset_low_prev = 1'b0;
  bit take_probe = 1'b0;
  bit take_build = 1'b0;
  bit take_pdict = 1'b0;
  bit take_result = 1'b0;
  bit seen_result_valid = 1'b0;
  logic [511:0] seen_result_data = '0;
  logic [3:0] seen_result_count = '0;
  logic seen_result_cfg = 1'b0;

  // One cycle: transfers happen at the edge, new inputs are driven a
  // quarter period later and outputs are sampled three quarters in.
  initial begin : cycle_loop
    bit low;
    bit first_low;
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (bench != null) begin
        bench.edge_count++;
        low = (rst_at_edge === 1'b0);
        first_low = low && !reset_low_prev;
        bench.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
                             seen_result_cfg, seen_result_count, seen_result_data, !low && reset_low_prev);
        if (take_probe || first_low) probe_valid = 1'b0;
        if (take_build || first_low) bdict_valid = 1'b0;
        if (take_pdict || first_low) pdict_valid = 1'b0;
        reset_low_prev = low;
        drive_inputs();

        #(period_ns * 0.5);
        bench.check_outputs(reset_low_prev, bdict_ready, pdict_ready, probe_ready, result_valid, result_data,
                            result_count, result_cfg, seen_result_valid, take_result, seen_result_data,
                            seen_result_count, seen_result_cfg);
        take_probe = probe_valid && (probe_ready === 1'b1);
        take_build = bdict_valid && (bdict_ready === 1'b1);
        take_pdict = pdict_valid && (pdict_ready === 1'b1);
        take_result = (result_valid === 1'b1) && result_ready;
        seen_result_valid = (result_valid === 1'b1);
        seen_result_data = result_data;
        seen_result_count = result_count;
        seen_result_cfg = result_cfg;
        rst_at_edge = rst_n;
        ->bench.tick;
      end
    end
  end

  function automatic void drive_inputs();
    if (bench.reset_cycles_left > 0) begin
      rst_n = 1'b0;
      bench.reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end

    // A reset on offer is one low sample at the edge that may take the item.
    if (!probe_valid) begin
      if (bench.probe_q.size() > 0 && !bench.chance(bench.probe_gap)) begin
        probe_valid = 1'b1;
        probe_cfg = bench.probe_q[0].cfg;
        probe_data = bench.probe_q[0].data;
        if (bench.reset_on_offer) begin
          rst_n = 1'b0;
          bench.reset_on_offer = 1'b0;
        end
      end else begin
        probe_cfg = 1'($urandom);
        probe_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    if (!bdict_valid) begin
      if (bench.build_q.size() > 0 && !bench.model.hold[SIDE_BUILD] && !bench.chance(bench.dict_gap)) begin
        bdict_valid = 1'b1;
        bdict_data = bench.build_q[0].data;
        bdict_len = bench.build_q[0].len;
        bdict_last = bench.build_q[0].last;
      end else begin
        bdict_data = {$urandom, $urandom, $urandom, $urandom};
        bdict_len = 5'($urandom);
        bdict_last = 1'($urandom);
      end
    end

    if (!pdict_valid) begin
      if (bench.pdict_q.size() > 0 && !bench.model.hold[SIDE_PROBE] && !bench.chance(bench.dict_gap)) begin
        pdict_valid = 1'b1;
        pdict_data = bench.pdict_q[0].data;
        pdict_len = bench.pdict_q[0].len;
        pdict_last = bench.pdict_q[0].last;
      end else begin
        pdict_data = {$urandom, $urandom, $urandom, $urandom};
        pdict_len = 5'($urandom);
        pdict_last = 1'($urandom);
      end
    end

    result_ready = bench.chance(bench.ready_percent);
  endfunction

  initial begin : main
    bench = new();
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("max_cycles=%d", bench.max_cycles));
    void'($urandom(bench.seed));
    void'($value$plusargs("period_ns=%f", bench.period_ns));

    // power-up reset of one to three cycles
    rst_n = 1'b0;
    bench.reset_cycles_left = $urandom_range(3, 1) - 1;
    while (!bench.first_reset_seen || bench.reset_cycles_left > 0
           || bench.edge_count < bench.reset_last_low_edge + 5
           || bench.reset_last_low_edge < bench.reset_first_edge) @(bench.tick);

    bench.run_test();
    $finish;
  end

endmodule
