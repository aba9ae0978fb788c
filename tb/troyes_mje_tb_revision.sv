// Troyes-MJE testbench: the revision register, on the main testbench's harness
`timescale 1ns/1ps

package mje_tb_revision_pkg;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;

  localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
  localparam logic [7:0] REG_REVISION = 8'h12;

  // Release 3.0: major number in bits 15:8, minor in bits 7:0
  localparam logic [31:0] REVISION_VALUE = {16'd0, 8'd3, 8'd0};

  class mje_tb_revision_bench extends mje_tb_bench;
    // lane 0 of every answer, by tag
    logic [63:0] answer_word[int];

    int revision_reads = 0;
    int words_checked = 0;
    int stalled_edges = 0;
    int unused_reads = 0;
    int unused_writes = 0;

    // stalled edges since reset, counted as PROBE_STALL_COUNT counts them
    logic [31:0] probe_stalls = '0;
    bit stall_sampled = 1'b0;

    // the revision run takes about 13,600 edges and the BIST run 10,400
    function new();
      super.new();
      max_cycles = 30000;
    endfunction

    // called by the harness three quarters into every cycle
    function void sample_probe_port(logic valid, logic ready);
      stall_sampled = (valid === 1'b1 && ready !== 1'b1);
      if (stall_sampled) stalled_edges++;
    endfunction

    // The main model refuses addresses 0x10 and 0x12 like any unused one. For
    // a read of either the refusal is taken back here, and the answer is given
    // the release value or the bench's own stall count. Writes stay refused,
    // as the model has it. The stall count is only exact for a read with
    // nothing behind it, which is how the tests read it.
    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
                                 logic [511:0] seen_data, bit released);
      bit revision_read;
      bit stall_read;
      logic [31:0] refused_before;
      logic [5:0] errors_before;
      expect_t item;

      // the answer that this edge takes, before the scoreboard pops it
      if (take_result && seen_cfg === 1'b1 && model.expect_q.size() > 0 && model.expect_q[0].cfg) begin
        answer_word[model.expect_q[0].tag] = seen_data[63:0];
      end

      revision_read = 1'b0;
      stall_read = 1'b0;
      if (take_probe && !low && probe_q.size() > 0 && probe_q[0].cfg && probe_q[0].data[3:0] == OP_REG_READ) begin
        revision_read = probe_q[0].data[15:8] == REG_REVISION;
        stall_read = probe_q[0].data[15:8] == REG_PROBE_STALL_COUNT;
      end
      refused_before = model.refused;
      errors_before = model.errors;

      super.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
                           seen_cfg, seen_count, seen_data, released);

      // held at 0 up to the third edge after the last low sample
      if (low || edge_count <= reset_last_low_edge + 3) probe_stalls = '0;
      else if (stall_sampled) probe_stalls++;

      if (revision_read || stall_read) begin
        model.refused = refused_before;
        model.errors[FLAG_BAD_PACKET] = errors_before[FLAG_BAD_PACKET];
        item = model.expect_q.pop_back();
        item.data[31:0] = revision_read ? REVISION_VALUE : probe_stalls;
        model.expect_q.push_back(item);
        if (revision_read) revision_reads++;
      end
    endfunction

    //--------------------------------------------------------------------------
    // register access

    // The scoreboard already holds every answer to the model. This checks
    // the whole of lane 0 once more, so that a lost answer cannot pass.
    function void check_word(string moment, int tag, logic [7:0] address, logic [31:0] value);
      logic [63:0] expected;
      expected = {24'd0, address, value};
      words_checked++;
      if (!answer_word.exists(tag)) begin
        fail($sformatf("%s: no answer to the read of %02h", moment, address));
      end else if (answer_word[tag] !== expected) begin
        fail($sformatf("%s: read of %02h answered %016h, expected %016h", moment, address,
                       answer_word[tag], expected));
      end
    endfunction

    task read_revision(string moment);
      int tag;
      logic [31:0] value;
      tag = send_read(REG_REVISION);
      wait_answer(tag, value);
      $display("%s: REVISION %08h", moment, value);
      check_word(moment, tag, REG_REVISION, REVISION_VALUE);
    endtask

    function void check_tags(string moment, int tags[$]);
      foreach (tags[i]) check_word(moment, tags[i], REG_REVISION, REVISION_VALUE);
    endfunction

    // ERRORS cleared, then read back behind REVISION reads
    task reads_leave_flags(string moment);
      logic [31:0] flags;
      send_write(REG_ERRORS, 32'h3f);
      repeat (3) void'(send_read(REG_REVISION));
      read_reg(REG_ERRORS, flags);
      if (flags != 0) fail($sformatf("%s: ERRORS %02h after REVISION reads, expected 0", moment, flags));
    endtask

    // Every counter read ahead of and behind a series of REVISION reads, with
    // the probe stream otherwise idle. The reads go back to back first and
    // then one at a time. PROBE_STALL_COUNT is only read in the second pass,
    // because back-to-back packets hold the probe stream back and that
    // counter rightly counts those edges.
    task reads_leave_counters(string moment, int reads);
      logic [7:0] counters[6] = '{REG_ROW_COUNT, REG_RESULT_COUNT, REG_RANGE_MISS_COUNT,
                                  REG_NO_MAP_COUNT, REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT};
      int first_tags[6];
      int last_tags[6];
      int tags[$];

      // back to back
      drain();
      foreach (counters[i]) first_tags[i] = send_read(counters[i]);
      repeat (reads) tags.push_back(send_read(REG_REVISION));
      foreach (counters[i]) last_tags[i] = send_read(counters[i]);
      drain();
      check_tags(moment, tags);
      foreach (counters[i]) begin
        if (answer_value[last_tags[i]] !== answer_value[first_tags[i]]) begin
          fail($sformatf("%s: %0d REVISION reads moved register %02h from %0d to %0d", moment, reads,
                         counters[i], answer_value[first_tags[i]], answer_value[last_tags[i]]));
        end
      end
      $display("%s: %0d REVISION reads, REFUSED_COUNT %0d, ROW_COUNT %0d, RESULT_COUNT %0d on both sides",
               moment, reads, answer_value[last_tags[5]], answer_value[last_tags[0]], answer_value[last_tags[1]]);

      reads_one_at_a_time(moment, reads);
    endtask

    // Each read waits for the answer to the one before, so no packet ever
    // waits at the probe port.
    task reads_one_at_a_time(string moment, int reads);
      logic [7:0] counters[7] = '{REG_ROW_COUNT, REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
                                  REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT};
      logic [31:0] first[7];
      logic [31:0] last[7];
      logic [31:0] stalls_before;
      logic [31:0] value;
      int tag;

      drain();
      stalls_before = probe_stalls;
      foreach (counters[i]) read_reg(counters[i], first[i]);
      repeat (reads) begin
        tag = send_read(REG_REVISION);
        wait_answer(tag, value);
        check_word(moment, tag, REG_REVISION, REVISION_VALUE);
      end
      foreach (counters[i]) read_reg(counters[i], last[i]);

      if (probe_stalls != stalls_before) begin
        fail($sformatf("bench: %s: probe stream held back on %0d edges during single reads", moment,
                       probe_stalls - stalls_before));
      end
      foreach (counters[i]) begin
        if (last[i] !== first[i]) begin
          fail($sformatf("%s: %0d single REVISION reads moved register %02h from %0d to %0d", moment, reads,
                         counters[i], first[i], last[i]));
        end
      end
      $display("%s: %0d single REVISION reads, PROBE_STALL_COUNT %0d on both sides", moment, reads, last[6]);
    endtask

    // One packet to an address that must be refused with BAD_PACKET alone.
    // A read must also answer 0.
    task refused_access(logic [7:0] address, bit write, logic [31:0] value);
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] flags;
      int tag;
      string name;
      name = $sformatf("%s %02h", write ? "write to" : "read of", address);
      send_write(REG_ERRORS, 32'h3f);
      read_reg(REG_REFUSED_COUNT, count_before);
      if (write) send_write(address, value);
      else tag = send_read(address);
      read_reg(REG_ERRORS, flags);
      read_reg(REG_REFUSED_COUNT, count_after);
      if (flags != 32'(1 << FLAG_BAD_PACKET)) fail($sformatf("%s left ERRORS at %02h", name, flags));
      if (count_after != count_before + 1) fail($sformatf("%s moved REFUSED_COUNT from %0d to %0d", name, count_before, count_after));
      if (!write) check_word(name, tag, address, 32'd0);
    endtask

    // a value for a write to an unused address
    function logic [31:0] unused_value(int index, logic [7:0] address);
      case (index % 3)
        0: return 32'hffff_ffff;
        1: return 32'(address);
        default: return $urandom;
      endcase
    endfunction

    // Every address from 0x13 up is unused. Each access is followed by reads
    // of ERRORS and REFUSED_COUNT and a clear of ERRORS, queued 16 addresses
    // at a time. One wrong refusal puts every later count out by one and the
    // run stops after 25 failures, so the groups are kept short to let the
    // checks below name the address first. A write that lands on a register
    // shows in the reads of every register behind its group, because the
    // values (all ones, the address and random ones) differ from the
    // registers' own.
    task unused_addresses(bit write);
      logic [7:0] addresses[$];
      int read_tags[$];
      int flag_tags[$];
      int count_tags[$];
      int first_tag;
      int accesses;
      logic [31:0] first_count;
      logic [31:0] count;
      string name;
      string kind;

      send_write(REG_ERRORS, 32'h3f);
      first_tag = send_read(REG_REFUSED_COUNT);
      wait_answer(first_tag, first_count);
      count = first_count;
      accesses = 0;

      for (int group = 'h13; group <= 'hff; group += 16) begin
        addresses.delete();
        read_tags.delete();
        flag_tags.delete();
        count_tags.delete();
        for (int address = group; address < group + 16 && address <= 'hff; address++) begin
          addresses.push_back(8'(address));
        end
        foreach (addresses[i]) begin
          if (write) send_write(addresses[i], unused_value(i, addresses[i]));
          else read_tags.push_back(send_read(addresses[i]));
          flag_tags.push_back(send_read(REG_ERRORS));
          send_write(REG_ERRORS, 32'h3f);
          count_tags.push_back(send_read(REG_REFUSED_COUNT));
        end
        if (write) begin
          read_all_registers();
          void'(send_read(REG_REVISION));
        end
        drain();

        foreach (addresses[i]) begin
          name = $sformatf("%s unused %02h", write ? "write to" : "read of", addresses[i]);
          if (!write) check_word(name, read_tags[i], addresses[i], 32'd0);
          if (answer_value[flag_tags[i]] !== 32'(1 << FLAG_BAD_PACKET)) begin
            fail($sformatf("%s left ERRORS at %02h", name, answer_value[flag_tags[i]]));
          end
          if (answer_value[count_tags[i]] !== count + 1) begin
            fail($sformatf("%s moved REFUSED_COUNT from %0d to %0d", name, count, answer_value[count_tags[i]]));
          end
          count = answer_value[count_tags[i]];
          accesses++;
        end
      end

      if (write) unused_writes = accesses;
      else unused_reads = accesses;
      kind = write ? "writes" : "reads";
      $display("unused addresses 13 to ff: %0d %s refused, REFUSED_COUNT %0d to %0d", accesses, kind,
               first_count, count);
    endtask

    // every probe entry matched
    function mje_tb_job full_job(int entries);
      int plan[$];
      for (int i = 0; i < entries; i++) plan.push_back(0);
      return make_planned_job(plan, 16, 1'b0, 1'b0, 0);
    endfunction

    function void send_matching_beats(int base, int beats, int entries);
      repeat (beats) begin
        logic [15:0] codes[8];
        int first;
        first = 8 * $urandom_range(entries / 8 - 1);
        foreach (codes[k]) codes[k] = 16'(base + first + k);
        send_codes(codes);
      end
    endfunction

    // A slow merge with REVISION read while it runs, then once it is done.
    task merge_with_reads(int base, int entries);
      mje_tb_job job;
      int tags[$];
      logic [31:0] status;
      send_write(REG_CODE_BASE, 32'(base));
      load_payload(entries, 100);
      job = full_job(entries);
      dict_gap = 60;
      start_job(job);
      repeat (4) tags.push_back(send_read(REG_REVISION));
      read_reg(REG_STATUS, status);
      if (!status[1]) fail("bench: merge over before the REVISION reads behind its start");
      drain();
      check_tags("during a merge", tags);
      dict_gap = 0;
      wait_merge_done();
      read_revision("after a merge");
    endtask

    // Beats that give results with a REVISION read after every second one,
    // first with result_ready held low until the probe port stalls, then
    // with result_ready at random.
    task traffic_with_reads(int base, int entries, int beats);
      int tags[$];
      int stalled_start;
      int beats_start;
      int waited;
      stalled_start = stalled_edges;
      beats_start = result_beats;
      ready_percent = 0;
      for (int i = 0; i < beats; i++) begin
        send_matching_beats(base, 1, entries);
        if (i % 2 == 1) tags.push_back(send_read(REG_REVISION));
        if (i % 16 == 5) send_random_codes(1, base + entries, base + entries + 400);
      end
      waited = 0;
      while (stalled_edges - stalled_start < 60 && waited < 3000) begin
        step(1);
        waited++;
      end
      if (stalled_edges - stalled_start < 60) fail("result back-pressure never stalled the probe port");
      ready_percent = 30;
      drain();
      ready_percent = 100;
      check_tags("in traffic", tags);
      $display("traffic: %0d result beats, %0d REVISION reads between them, probe port stalled on %0d edges",
               result_beats - beats_start, tags.size(), stalled_edges - stalled_start);
      if (result_beats - beats_start < beats / 2) begin
        fail($sformatf("traffic gave only %0d result beats", result_beats - beats_start));
      end
    endtask

    // Resets for `cycles` low samples with a REVISION read offered through
    // the reset, which must be taken at the first edge with probe_ready high.
    task reset_with_read(string moment, int cycles);
      int start_resets;
      int tag;
      logic [31:0] value;
      start_resets = resets;
      reset_cycles_left = cycles;
      while (resets == start_resets) @(tick);
      tag = send_read(REG_REVISION);
      check_first_take = 1'b1;
      while (reset_cycles_left > 0 || edge_count < reset_last_low_edge + 5
             || reset_last_low_edge < reset_first_edge) @(tick);
      wait_answer(tag, value);
      $display("%s: REVISION %08h", moment, value);
      check_word(moment, tag, REG_REVISION, REVISION_VALUE);
    endtask

    // Beats and REVISION reads held up by result_ready, then a reset of one
    // to three cycles while some are still waiting at the probe port.
    task reset_in_traffic(int base, int entries);
      int beats_start;
      int answers_start;
      int waited;
      beats_start = result_beats;
      answers_start = answers;
      ready_percent = 0;
      for (int i = 0; i < 30; i++) begin
        send_matching_beats(base, 1, entries);
        if (i % 3 == 0) void'(send_read(REG_REVISION));
      end
      step($urandom_range(80, 30));
      ready_percent = 30;
      waited = 0;
      while (result_beats - beats_start < 4 || answers - answers_start < 1) begin
        step(1);
        if (++waited > 2000) break;
      end
      step($urandom_range(20, 0));
      $display("reset in mid-traffic after %0d result beats and %0d answers, %0d items waiting",
               result_beats - beats_start, answers - answers_start, probe_q.size());
      if (probe_q.size() == 0) fail("bench: traffic ended before the reset");
      if (answers == answers_start) fail("bench: no answer before the reset in mid-traffic");
      reset_with_read("after a reset in mid-traffic", $urandom_range(3, 1));
      ready_percent = 100;
    endtask

    //--------------------------------------------------------------------------
    // tests

    task revision_writes();
      logic [31:0] values[8];
      logic [31:0] count_before;
      logic [31:0] count_after;
      values = '{32'h0000_0000, 32'hffff_ffff, 32'h0000_0105, 32'h0000_0201, 32'h0000_0300,
                 32'h0001_0200, ~REVISION_VALUE, $urandom};
      foreach (values[i]) begin
        refused_access(REG_REVISION, 1'b1, values[i]);
        read_revision($sformatf("after a write of %08h", values[i]));
      end

      // back to back, and beside the writable registers
      read_reg(REG_REFUSED_COUNT, count_before);
      repeat (3) send_write(REG_REVISION, $urandom);
      send_write(REG_CODE_BASE, $urandom);
      send_write(REG_JOIN_KIND, 32'd1);
      send_write(REG_PROBE_SIZE, 32'd300);
      send_write(REG_BUILD_SIZE, 32'd200);
      read_reg(REG_REFUSED_COUNT, count_after);
      if (count_after != count_before + 3) fail($sformatf("three writes to REVISION moved REFUSED_COUNT by %0d", count_after - count_before));
      read_revision("after writes to every writable register");
      send_write(REG_JOIN_KIND, 32'd0);
      read_all_registers();
    endtask

    task revision_neighbours();
      logic [7:0] unused[7] = '{8'h07, 8'h0E, 8'h0F, 8'h30, 8'h80, 8'h90, 8'hFF};
      refused_access(8'h11, 1'b0, 32'd0);
      refused_access(8'h13, 1'b0, 32'd0);
      refused_access(8'h11, 1'b1, REVISION_VALUE);
      refused_access(8'h13, 1'b1, 32'hffff_ffff);
      foreach (unused[i]) refused_access(unused[i], 1'b0, 32'd0);
      read_revision("after reads of the unused addresses");
    endtask

    task test_revision();
      int base;
      int done_edge;
      logic [31:0] value;
      base = $urandom_range(20000, 100);

      read_revision("after the power-up reset");
      reads_leave_counters("after the power-up reset", 4);
      reads_leave_flags("after the power-up reset");

      // beats with no map, so that NO_MAP and its counter are set
      send_random_codes(2, 0, 65535);
      reads_leave_counters("after beats with no map", 3);
      revision_writes();
      revision_neighbours();
      unused_addresses(1'b0);
      unused_addresses(1'b1);
      read_revision("after accesses to every unused address");

      merge_with_reads(base, 1024);
      traffic_with_reads(base, 1024, 48);
      reads_leave_counters("after traffic", 5);
      reads_leave_flags("after traffic");
      read_all_registers();

      // BIST, read early in the run and after it
      send_bist_start();
      read_revision("during BIST");
      read_reg(REG_STATUS, value);
      if (!value[2]) fail("bench: BIST over before the REVISION read behind its start");
      wait_bist_done(done_edge);
      read_revision("after a BIST run");
      reads_leave_flags("after a BIST run");

      // a second job, then a reset in mid-traffic
      merge_with_reads(base, 512);
      reset_in_traffic(base, 512);
      read_reg(REG_REFUSED_COUNT, value);
      if (value != 0) fail($sformatf("REFUSED_COUNT %0d after a reset and a REVISION read", value));
      read_reg(REG_ERRORS, value);
      if (value != 0) fail($sformatf("ERRORS %02h after a reset and a REVISION read", value));
      read_all_registers();

      // minimum reset from idle
      step($urandom_range(10, 1));
      reset_with_read("after a minimum reset", 1);

      // the block works as before
      merge_with_reads(base, 512);
      traffic_with_reads(base, 512, 24);
      reads_leave_counters("at the end", 3);
      read_all_registers();
    endtask

    // Each BIST run here has a stuck cell in a new memory and leaves that
    // memory's fail flag set. The next BIST_START must hide the flag at once,
    // although the collars only clear it two edges later, so a BIST_FAIL read
    // goes right behind the start, behind one other packet and behind two.
    task test_bist_fail_read();
      string targets[4] = '{"payload_bank[2]", "map_bank[6]", "staging_probe[1]", "payload_bank[7]"};
      int done_edge;
      int tag;
      logic [31:0] value;
      logic [19:0] left_set;

      left_set = '0;
      foreach (targets[run]) begin
        model.stuck_fail_mask = 20'(1 << bist_fail_bit(targets[run]));
        set_stuck_cell(targets[run], (41 * run + 3) % 128, (19 * run + 7) % 64, run[0]);

        // the read right behind the start
        send_bist_start();
        if (run > 1) repeat (run - 1) send_write(REG_CODE_BASE, $urandom);
        tag = send_read(REG_BIST_FAIL);
        wait_answer(tag, value);
        $display("BIST_FAIL %05h behind a start after a run that left %05h", value[19:0], left_set);
        if (value != 0) fail($sformatf("BIST_FAIL read %05h behind BIST_START, expected 0", value[19:0]));
        check_word("behind BIST_START", tag, REG_BIST_FAIL, 32'd0);

        wait_bist_done(done_edge);
        read_reg(REG_BIST_FAIL, value);
        if (value[19:0] !== model.stuck_fail_mask) begin
          fail($sformatf("stuck cell in %s: BIST_FAIL %05h, expected %05h", targets[run], value[19:0],
                         model.stuck_fail_mask));
        end
        left_set = value[19:0];
      end
      if (left_set == 0) fail("bench: the last BIST run left no fail flag");

      set_stuck_cell("", -1, 0, 1'b0);
      model.stuck_fail_mask = '0;
      send_write(REG_ERRORS, 32'h3f);
      read_all_registers();
    endtask

    task run_test();
      case (test_name)
        "revision": test_revision();
        "bist_fail_read": test_bist_fail_read();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      while (build_q.size() > 0 || pdict_q.size() > 0) @(tick);
      step(20);
      if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came", model.expect_q.size()));
      if (test_name == "revision") begin
        $display("REVISION reads taken %0d, answer words checked %0d", revision_reads, words_checked);
        if (revision_reads < 40) fail($sformatf("only %0d REVISION reads were taken", revision_reads));
        if (unused_reads != 237) fail($sformatf("%0d of the 237 unused addresses from 13 up were read", unused_reads));
        if (unused_writes != 237) fail($sformatf("%0d of the 237 unused addresses from 13 up were written", unused_writes));
      end
      summary();
    endtask
  endclass

endpackage

module troyes_mje_tb_revision;
  import mje_tb_pkg::*;
  import mje_tb_tests_pkg::*;
  import mje_tb_revision_pkg::*;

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

  mje_tb_revision_bench bench;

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
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);
      if (bench != null) begin
        bench.edge_count++;
        low = (rst_at_edge === 1'b0);
        bench.edge_transfers(low, low && !reset_low_prev, take_probe, take_build, take_pdict, take_result,
                             seen_result_cfg, seen_result_count, seen_result_data, !low && reset_low_prev);
        if (take_probe || (low && !reset_low_prev)) probe_valid = 1'b0;
        if (take_build || (low && !reset_low_prev)) bdict_valid = 1'b0;
        if (take_pdict || (low && !reset_low_prev)) pdict_valid = 1'b0;
        reset_low_prev = low;
        drive_inputs();
        #(period_ns * 0.5);
        bench.check_outputs(reset_low_prev, bdict_ready, pdict_ready, probe_ready, result_valid, result_data,
                            result_count, result_cfg, seen_result_valid, take_result, seen_result_data,
                            seen_result_count, seen_result_cfg);
        bench.sample_probe_port(probe_valid, probe_ready);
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

    if (!probe_valid) begin
      if (bench.probe_q.size() > 0 && !bench.chance(bench.probe_gap)) begin
        probe_valid = 1'b1;
        probe_cfg = bench.probe_q[0].cfg;
        probe_data = bench.probe_q[0].data;
        // one low sample at the edge that may take this item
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
    bench.setup_stuck_memory();

    // power-up reset of a few cycles
    rst_n = 1'b0;
    bench.reset_cycles_left = $urandom_range(3, 1) - 1;
    while (!bench.first_reset_seen || bench.reset_cycles_left > 0
           || bench.edge_count < bench.reset_last_low_edge + 5
           || bench.reset_last_low_edge < bench.reset_first_edge) @(bench.tick);

    bench.run_test();
    $finish;
  end

endmodule
