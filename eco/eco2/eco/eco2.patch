diff --git a/model/mje_model.py b/model/mje_model.py
index 82f81a1..0dbe0ea 100644
--- a/model/mje_model.py
+++ b/model/mje_model.py
@@ -31,6 +31,10 @@ NO_MAP_COUNT = 0x0B
 DICT_ERROR_COUNT = 0x0C
 REFUSED_COUNT = 0x0D
 PROBE_STALL_COUNT = 0x10
+REVISION = 0x12
+
+# release of the layers that the die carries: major in bits 15:8, minor in 7:0
+REVISION_VALUE = 1 << 8 | 5
 
 REGISTER_NAMES = {
     CODE_BASE: "CODE_BASE",
@@ -47,6 +51,7 @@ REGISTER_NAMES = {
     DICT_ERROR_COUNT: "DICT_ERROR_COUNT",
     REFUSED_COUNT: "REFUSED_COUNT",
     PROBE_STALL_COUNT: "PROBE_STALL_COUNT",
+    REVISION: "REVISION",
 }
 WRITABLE = {CODE_BASE, PROBE_SIZE, BUILD_SIZE, JOIN_KIND, ERRORS}
 FIELD_MASK = {CODE_BASE: 0xFFFF, PROBE_SIZE: 0x3FFF, BUILD_SIZE: 0x1FFF, JOIN_KIND: 0x1}
@@ -456,6 +461,7 @@ class MergeJoinEngine:
             DICT_ERROR_COUNT: self.dict_error_count,
             REFUSED_COUNT: self.refused_count,
             PROBE_STALL_COUNT: self.probe_stall_count,
+            REVISION: REVISION_VALUE,
         }[address]
 
     def status(self):
diff --git a/model/test_mje_model.py b/model/test_mje_model.py
index 001583f..59a9055 100644
--- a/model/test_mje_model.py
+++ b/model/test_mje_model.py
@@ -5,8 +5,8 @@ import pytest
 from mje_model import (
     BAD_PACKET, BIST_DONE, BIST_FAIL, BIST_RUNNING, BUILD_SIZE, BUSY, CODE_BASE, DICT_ERROR_COUNT,
     DICT_FORMAT, ERRORS, JOIN_KIND, MAP_VALID, MERGE_ACTIVE, NO_MAP, NO_MAP_COUNT, PAYLOAD_LOST,
-    PROBE_SIZE, PROBE_STALL_COUNT, RANGE_MISS_COUNT, REFUSED_COUNT, RESULT_COUNT, ROW_COUNT, SIZE_RANGE,
-    STATUS, Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Stall, Wait, bist_start,
+    PROBE_SIZE, PROBE_STALL_COUNT, RANGE_MISS_COUNT, REFUSED_COUNT, RESULT_COUNT, REVISION, ROW_COUNT,
+    SIZE_RANGE, STATUS, Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Stall, Wait, bist_start,
     dictionary_beats, merge_start, payload_entry, payload_write, probe_beat, read_entry,
     reg_read, reg_write, result_lane, string_beats,
 )
@@ -243,6 +243,7 @@ def test_map_builder_tail_is_undefined_after_size_grows():
 
 def test_reset_values():
     state = MergeJoinEngine().register_state()
+    assert state.pop("REVISION") == 0x105
     assert set(state.values()) == {0}
 
 
@@ -443,3 +444,35 @@ def test_random_join_matches_naive_join(seed):
     assert [lane for beat in engine.outputs for lane in beat.lanes] == expected
     assert all(0 < beat.count <= lanes for beat in engine.outputs)
     assert engine.read(RESULT_COUNT) == len(expected)
+
+
+# revision register
+
+def test_revision_reads_release_1_5():
+    engine = MergeJoinEngine()
+    engine.run([reg_read(REVISION)])
+    assert engine.outputs == [Answer(REVISION, 0x0000_0105)]
+    assert engine.outputs[0].data == 0x12 << 32 | 0x0105
+    assert engine.read(REFUSED_COUNT) == 0 and engine.read(ERRORS) == 0
+
+
+def test_revision_stays_after_merge_bist_and_reset():
+    engine = sample_job()
+    engine.run([probe_beat([1] * 8), reg_read(REVISION), bist_start(), Wait(), reg_read(REVISION),
+                Reset(), reg_read(REVISION)])
+    assert [answer.value for answer in engine.outputs if isinstance(answer, Answer)] == [0x105] * 3
+
+
+def test_revision_write_is_refused_and_leaves_the_value():
+    engine = MergeJoinEngine()
+    engine.run([reg_write(REVISION, 0), reg_write(REVISION, 0xFFFF_FFFF), reg_read(REVISION)])
+    assert engine.outputs[-1].value == 0x105
+    assert engine.read(ERRORS) == BAD_PACKET
+    assert engine.read(REFUSED_COUNT) == 2
+
+
+def test_revision_neighbours_stay_unused():
+    engine = MergeJoinEngine()
+    engine.run([reg_read(0x11), reg_read(0x13)])
+    assert engine.outputs == [Answer(0x11, 0), Answer(0x13, 0)]
+    assert engine.read(REFUSED_COUNT) == 2 and engine.read(ERRORS) == BAD_PACKET
diff --git a/rtl/mje_config.sv b/rtl/mje_config.sv
index 8dea50e..6070dd1 100644
--- a/rtl/mje_config.sv
+++ b/rtl/mje_config.sv
@@ -154,7 +154,8 @@ module mje_config
       REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
       REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
       REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
-      REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT: readable = 1'b1;
+      REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT,
+      REG_REVISION: readable = 1'b1;
       default: readable = 1'b0;
     endcase
   end
@@ -196,6 +197,7 @@ module mje_config
       REG_DICT_ERROR_COUNT: read_value = dict_error_count;
       REG_REFUSED_COUNT:    read_value = refused_count;
       REG_PROBE_STALL_COUNT: read_value = probe_stall_count;
+      REG_REVISION:         read_value[15:0] = {REVISION_MAJOR, REVISION_MINOR};
       default:              read_value = 32'd0;
     endcase
   end
diff --git a/rtl/mje_pkg.sv b/rtl/mje_pkg.sv
index 42d64e0..f941dcd 100644
--- a/rtl/mje_pkg.sv
+++ b/rtl/mje_pkg.sv
@@ -38,6 +38,12 @@ package mje_pkg;
   localparam logic [7:0] REG_DICT_ERROR_COUNT = 8'h0C;
   localparam logic [7:0] REG_REFUSED_COUNT = 8'h0D;
   localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
+  localparam logic [7:0] REG_REVISION = 8'h12;
+
+  // Release of the layers that the die carries, read from REVISION: major
+  // number in bits 15:8, minor in bits 7:0
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd5;
 
   // Error flag bits
   localparam int ERR_NO_MAP = 0;
diff --git a/tb/troyes_mje_tb_revision.sv b/tb/troyes_mje_tb_revision.sv
new file mode 100644
index 0000000..39e0d64
--- /dev/null
+++ b/tb/troyes_mje_tb_revision.sv
@@ -0,0 +1,564 @@
+// Troyes-MJE testbench: the revision register, on the main testbench's harness
+`timescale 1ns/1ps
+
+package mje_tb_revision_pkg;
+  import mje_tb_pkg::*;
+  import mje_tb_tests_pkg::*;
+
+  localparam logic [7:0] REG_REVISION = 8'h12;
+
+  // Release 1.5: major number in bits 15:8, minor in bits 7:0
+  localparam logic [31:0] REVISION_VALUE = {16'd0, 8'd1, 8'd5};
+
+  class mje_tb_revision_bench extends mje_tb_bench;
+    // lane 0 of every answer, by tag
+    logic [63:0] answer_word[int];
+
+    int revision_reads = 0;
+    int words_checked = 0;
+    int stalled_edges = 0;
+
+    // a run takes about 10,000 edges
+    function new();
+      super.new();
+      max_cycles = 30000;
+    endfunction
+
+    // called by the harness three quarters into every cycle
+    function void sample_probe_port(logic valid, logic ready);
+      if (valid === 1'b1 && ready !== 1'b1) stalled_edges++;
+    endfunction
+
+    // The main model refuses address 0x12 like any unused one. For a read of
+    // it the refusal is taken back here and the answer is given the release
+    // value. A write stays refused, as the model has it.
+    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
+                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
+                                 logic [511:0] seen_data, bit released);
+      bit revision_read;
+      logic [31:0] refused_before;
+      logic [5:0] errors_before;
+      expect_t item;
+
+      // the answer that this edge takes, before the scoreboard pops it
+      if (take_result && seen_cfg === 1'b1 && model.expect_q.size() > 0 && model.expect_q[0].cfg) begin
+        answer_word[model.expect_q[0].tag] = seen_data[63:0];
+      end
+
+      revision_read = 1'b0;
+      if (take_probe && !low && probe_q.size() > 0) begin
+        revision_read = probe_q[0].cfg && probe_q[0].data[3:0] == OP_REG_READ
+                        && probe_q[0].data[15:8] == REG_REVISION;
+      end
+      refused_before = model.refused;
+      errors_before = model.errors;
+
+      super.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
+                           seen_cfg, seen_count, seen_data, released);
+
+      if (revision_read) begin
+        model.refused = refused_before;
+        model.errors[FLAG_BAD_PACKET] = errors_before[FLAG_BAD_PACKET];
+        item = model.expect_q.pop_back();
+        item.data[31:0] = REVISION_VALUE;
+        model.expect_q.push_back(item);
+        revision_reads++;
+      end
+    endfunction
+
+    //--------------------------------------------------------------------------
+    // register access
+
+    // The scoreboard already holds every answer to the model. This checks
+    // the whole of lane 0 once more, so that a lost answer cannot pass.
+    function void check_word(string moment, int tag, logic [7:0] address, logic [31:0] value);
+      logic [63:0] expected;
+      expected = {24'd0, address, value};
+      words_checked++;
+      if (!answer_word.exists(tag)) begin
+        fail($sformatf("%s: no answer to the read of %02h", moment, address));
+      end else if (answer_word[tag] !== expected) begin
+        fail($sformatf("%s: read of %02h answered %016h, expected %016h", moment, address,
+                       answer_word[tag], expected));
+      end
+    endfunction
+
+    task read_revision(string moment);
+      int tag;
+      logic [31:0] value;
+      tag = send_read(REG_REVISION);
+      wait_answer(tag, value);
+      $display("%s: REVISION %08h", moment, value);
+      check_word(moment, tag, REG_REVISION, REVISION_VALUE);
+    endtask
+
+    function void check_tags(string moment, int tags[$]);
+      foreach (tags[i]) check_word(moment, tags[i], REG_REVISION, REVISION_VALUE);
+    endfunction
+
+    // ERRORS cleared, then read back behind REVISION reads
+    task reads_leave_flags(string moment);
+      logic [31:0] flags;
+      send_write(REG_ERRORS, 32'h3f);
+      repeat (3) void'(send_read(REG_REVISION));
+      read_reg(REG_ERRORS, flags);
+      if (flags != 0) fail($sformatf("%s: ERRORS %02h after REVISION reads, expected 0", moment, flags));
+    endtask
+
+    // Every counter read ahead of and behind a series of REVISION reads, with
+    // the probe stream otherwise idle.
+    task reads_leave_counters(string moment, int reads);
+      logic [7:0] counters[6] = '{REG_ROW_COUNT, REG_RESULT_COUNT, REG_RANGE_MISS_COUNT,
+                                  REG_NO_MAP_COUNT, REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT};
+      int first_tags[6];
+      int last_tags[6];
+      int tags[$];
+      drain();
+      foreach (counters[i]) first_tags[i] = send_read(counters[i]);
+      repeat (reads) tags.push_back(send_read(REG_REVISION));
+      foreach (counters[i]) last_tags[i] = send_read(counters[i]);
+      drain();
+      check_tags(moment, tags);
+      foreach (counters[i]) begin
+        if (answer_value[last_tags[i]] !== answer_value[first_tags[i]]) begin
+          fail($sformatf("%s: %0d REVISION reads moved register %02h from %0d to %0d", moment, reads,
+                         counters[i], answer_value[first_tags[i]], answer_value[last_tags[i]]));
+        end
+      end
+      $display("%s: %0d REVISION reads, REFUSED_COUNT %0d, ROW_COUNT %0d, RESULT_COUNT %0d on both sides",
+               moment, reads, answer_value[last_tags[5]], answer_value[last_tags[0]], answer_value[last_tags[1]]);
+    endtask
+
+    // One packet to an address that must be refused with BAD_PACKET alone.
+    // A read must also answer 0.
+    task refused_access(logic [7:0] address, bit write, logic [31:0] value);
+      logic [31:0] count_before;
+      logic [31:0] count_after;
+      logic [31:0] flags;
+      int tag;
+      string name;
+      name = $sformatf("%s %02h", write ? "write to" : "read of", address);
+      send_write(REG_ERRORS, 32'h3f);
+      read_reg(REG_REFUSED_COUNT, count_before);
+      if (write) send_write(address, value);
+      else tag = send_read(address);
+      read_reg(REG_ERRORS, flags);
+      read_reg(REG_REFUSED_COUNT, count_after);
+      if (flags != 32'(1 << FLAG_BAD_PACKET)) fail($sformatf("%s left ERRORS at %02h", name, flags));
+      if (count_after != count_before + 1) fail($sformatf("%s moved REFUSED_COUNT from %0d to %0d", name, count_before, count_after));
+      if (!write) check_word(name, tag, address, 32'd0);
+    endtask
+
+    // every probe entry matched
+    function mje_tb_job full_job(int entries);
+      int plan[$];
+      for (int i = 0; i < entries; i++) plan.push_back(0);
+      return make_planned_job(plan, 16, 1'b0, 1'b0, 0);
+    endfunction
+
+    function void send_matching_beats(int base, int beats, int entries);
+      repeat (beats) begin
+        logic [15:0] codes[8];
+        int first;
+        first = 8 * $urandom_range(entries / 8 - 1);
+        foreach (codes[k]) codes[k] = 16'(base + first + k);
+        send_codes(codes);
+      end
+    endfunction
+
+    // A slow merge with REVISION read while it runs, then once it is done.
+    task merge_with_reads(int base, int entries);
+      mje_tb_job job;
+      int tags[$];
+      logic [31:0] status;
+      send_write(REG_CODE_BASE, 32'(base));
+      load_payload(entries, 100);
+      job = full_job(entries);
+      dict_gap = 60;
+      start_job(job);
+      repeat (4) tags.push_back(send_read(REG_REVISION));
+      read_reg(REG_STATUS, status);
+      if (!status[1]) fail("bench: merge over before the REVISION reads behind its start");
+      drain();
+      check_tags("during a merge", tags);
+      dict_gap = 0;
+      wait_merge_done();
+      read_revision("after a merge");
+    endtask
+
+    // Beats that give results with a REVISION read after every second one,
+    // first with result_ready held low until the probe port stalls, then
+    // with result_ready at random.
+    task traffic_with_reads(int base, int entries, int beats);
+      int tags[$];
+      int stalled_start;
+      int beats_start;
+      int waited;
+      stalled_start = stalled_edges;
+      beats_start = result_beats;
+      ready_percent = 0;
+      for (int i = 0; i < beats; i++) begin
+        send_matching_beats(base, 1, entries);
+        if (i % 2 == 1) tags.push_back(send_read(REG_REVISION));
+        if (i % 16 == 5) send_random_codes(1, base + entries, base + entries + 400);
+      end
+      waited = 0;
+      while (stalled_edges - stalled_start < 60 && waited < 3000) begin
+        step(1);
+        waited++;
+      end
+      if (stalled_edges - stalled_start < 60) fail("result back-pressure never stalled the probe port");
+      ready_percent = 30;
+      drain();
+      ready_percent = 100;
+      check_tags("in traffic", tags);
+      $display("traffic: %0d result beats, %0d REVISION reads between them, probe port stalled on %0d edges",
+               result_beats - beats_start, tags.size(), stalled_edges - stalled_start);
+      if (result_beats - beats_start < beats / 2) begin
+        fail($sformatf("traffic gave only %0d result beats", result_beats - beats_start));
+      end
+    endtask
+
+    // Resets for `cycles` low samples with a REVISION read offered through
+    // the reset, which must be taken at the first edge with probe_ready high.
+    task reset_with_read(string moment, int cycles);
+      int start_resets;
+      int tag;
+      logic [31:0] value;
+      start_resets = resets;
+      reset_cycles_left = cycles;
+      while (resets == start_resets) @(tick);
+      tag = send_read(REG_REVISION);
+      check_first_take = 1'b1;
+      while (reset_cycles_left > 0 || edge_count < reset_last_low_edge + 5
+             || reset_last_low_edge < reset_first_edge) @(tick);
+      wait_answer(tag, value);
+      $display("%s: REVISION %08h", moment, value);
+      check_word(moment, tag, REG_REVISION, REVISION_VALUE);
+    endtask
+
+    // Beats and REVISION reads held up by result_ready, then a reset of one
+    // to three cycles while some are still waiting at the probe port.
+    task reset_in_traffic(int base, int entries);
+      int beats_start;
+      int answers_start;
+      int waited;
+      beats_start = result_beats;
+      answers_start = answers;
+      ready_percent = 0;
+      for (int i = 0; i < 30; i++) begin
+        send_matching_beats(base, 1, entries);
+        if (i % 3 == 0) void'(send_read(REG_REVISION));
+      end
+      step($urandom_range(80, 30));
+      ready_percent = 30;
+      waited = 0;
+      while (result_beats - beats_start < 4 || answers - answers_start < 1) begin
+        step(1);
+        if (++waited > 2000) break;
+      end
+      step($urandom_range(20, 0));
+      $display("reset in mid-traffic after %0d result beats and %0d answers, %0d items waiting",
+               result_beats - beats_start, answers - answers_start, probe_q.size());
+      if (probe_q.size() == 0) fail("bench: traffic ended before the reset");
+      if (answers == answers_start) fail("bench: no answer before the reset in mid-traffic");
+      reset_with_read("after a reset in mid-traffic", $urandom_range(3, 1));
+      ready_percent = 100;
+    endtask
+
+    //--------------------------------------------------------------------------
+    // tests
+
+    task revision_writes();
+      logic [31:0] values[7];
+      logic [31:0] count_before;
+      logic [31:0] count_after;
+      values = '{32'h0000_0000, 32'hffff_ffff, 32'h0000_0104, 32'h0000_0205,
+                 32'h0001_0105, ~REVISION_VALUE, $urandom};
+      foreach (values[i]) begin
+        refused_access(REG_REVISION, 1'b1, values[i]);
+        read_revision($sformatf("after a write of %08h", values[i]));
+      end
+
+      // back to back, and beside the writable registers
+      read_reg(REG_REFUSED_COUNT, count_before);
+      repeat (3) send_write(REG_REVISION, $urandom);
+      send_write(REG_CODE_BASE, $urandom);
+      send_write(REG_JOIN_KIND, 32'd1);
+      send_write(REG_PROBE_SIZE, 32'd300);
+      send_write(REG_BUILD_SIZE, 32'd200);
+      read_reg(REG_REFUSED_COUNT, count_after);
+      if (count_after != count_before + 3) fail($sformatf("three writes to REVISION moved REFUSED_COUNT by %0d", count_after - count_before));
+      read_revision("after writes to every writable register");
+      send_write(REG_JOIN_KIND, 32'd0);
+      read_all_registers();
+    endtask
+
+    task revision_neighbours();
+      logic [7:0] unused[7] = '{8'h07, 8'h0E, 8'h0F, 8'h30, 8'h80, 8'h90, 8'hFF};
+      refused_access(8'h11, 1'b0, 32'd0);
+      refused_access(8'h13, 1'b0, 32'd0);
+      refused_access(8'h11, 1'b1, REVISION_VALUE);
+      refused_access(8'h13, 1'b1, 32'hffff_ffff);
+      foreach (unused[i]) refused_access(unused[i], 1'b0, 32'd0);
+      read_revision("after reads of the unused addresses");
+    endtask
+
+    task test_revision();
+      int base;
+      int done_edge;
+      logic [31:0] value;
+      base = $urandom_range(20000, 100);
+
+      read_revision("after the power-up reset");
+      reads_leave_counters("after the power-up reset", 4);
+      reads_leave_flags("after the power-up reset");
+
+      // beats with no map, so that NO_MAP and its counter are set
+      send_random_codes(2, 0, 65535);
+      reads_leave_counters("after beats with no map", 3);
+      revision_writes();
+      revision_neighbours();
+
+      merge_with_reads(base, 1024);
+      traffic_with_reads(base, 1024, 48);
+      reads_leave_counters("after traffic", 5);
+      reads_leave_flags("after traffic");
+      read_all_registers();
+
+      // BIST, read early in the run and after it
+      send_bist_start();
+      read_revision("during BIST");
+      read_reg(REG_STATUS, value);
+      if (!value[2]) fail("bench: BIST over before the REVISION read behind its start");
+      wait_bist_done(done_edge);
+      read_revision("after a BIST run");
+      reads_leave_flags("after a BIST run");
+
+      // a second job, then a reset in mid-traffic
+      merge_with_reads(base, 512);
+      reset_in_traffic(base, 512);
+      read_reg(REG_REFUSED_COUNT, value);
+      if (value != 0) fail($sformatf("REFUSED_COUNT %0d after a reset and a REVISION read", value));
+      read_reg(REG_ERRORS, value);
+      if (value != 0) fail($sformatf("ERRORS %02h after a reset and a REVISION read", value));
+      read_all_registers();
+
+      // minimum reset from idle
+      step($urandom_range(10, 1));
+      reset_with_read("after a minimum reset", 1);
+
+      // the block works as before
+      merge_with_reads(base, 512);
+      traffic_with_reads(base, 512, 24);
+      reads_leave_counters("at the end", 3);
+      read_all_registers();
+    endtask
+
+    task run_test();
+      case (test_name)
+        "revision": test_revision();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      drain();
+      while (build_q.size() > 0 || pdict_q.size() > 0) @(tick);
+      step(20);
+      if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came", model.expect_q.size()));
+      $display("REVISION reads taken %0d, answer words checked %0d", revision_reads, words_checked);
+      if (revision_reads < 40) fail($sformatf("only %0d REVISION reads were taken", revision_reads));
+      summary();
+    endtask
+  endclass
+
+endpackage
+
+module troyes_mje_tb_revision;
+  import mje_tb_pkg::*;
+  import mje_tb_tests_pkg::*;
+  import mje_tb_revision_pkg::*;
+
+  // clock
+  real period_ns = 1.25;
+  logic clk = 1'b0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  // ports
+  logic rst_n = 1'b0;
+  logic bdict_valid = 1'b0;
+  logic bdict_ready;
+  logic [127:0] bdict_data = '0;
+  logic [4:0] bdict_len = '0;
+  logic bdict_last = 1'b0;
+  logic pdict_valid = 1'b0;
+  logic pdict_ready;
+  logic [127:0] pdict_data = '0;
+  logic [4:0] pdict_len = '0;
+  logic pdict_last = 1'b0;
+  logic probe_valid = 1'b0;
+  logic probe_ready;
+  logic [127:0] probe_data = '0;
+  logic probe_cfg = 1'b0;
+  logic result_valid;
+  logic result_ready = 1'b1;
+  logic [511:0] result_data;
+  logic [3:0] result_count;
+  logic result_cfg;
+  logic scan_en = 1'b0;
+  logic [15:0] scan_in = '0;
+  logic [15:0] scan_out;
+
+  troyes_mje dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .bdict_valid  (bdict_valid),
+    .bdict_ready  (bdict_ready),
+    .bdict_data   (bdict_data),
+    .bdict_len    (bdict_len),
+    .bdict_last   (bdict_last),
+    .pdict_valid  (pdict_valid),
+    .pdict_ready  (pdict_ready),
+    .pdict_data   (pdict_data),
+    .pdict_len    (pdict_len),
+    .pdict_last   (pdict_last),
+    .probe_valid  (probe_valid),
+    .probe_ready  (probe_ready),
+    .probe_data   (probe_data),
+    .probe_cfg    (probe_cfg),
+    .result_valid (result_valid),
+    .result_ready (result_ready),
+    .result_data  (result_data),
+    .result_count (result_count),
+    .result_cfg   (result_cfg),
+    .scan_en      (scan_en),
+    .scan_in      (scan_in),
+    .scan_out     (scan_out)
+  );
+
+  mje_tb_revision_bench bench;
+
+  // handshakes seen at the last sample; they happen at the next edge
+  logic rst_at_edge = 1'b0;
+  bit reset_low_prev = 1'b0;
+  bit take_probe = 1'b0;
+  bit take_build = 1'b0;
+  bit take_pdict = 1'b0;
+  bit take_result = 1'b0;
+  bit seen_result_valid = 1'b0;
+  logic [511:0] seen_result_data = '0;
+  logic [3:0] seen_result_count = '0;
+  logic seen_result_cfg = 1'b0;
+
+  // One cycle: transfers happen at the edge, new inputs are driven a
+  // quarter period later and outputs are sampled three quarters in.
+  initial begin : cycle_loop
+    bit low;
+    forever begin
+      @(posedge clk);
+      #(period_ns * 0.25);
+      if (bench != null) begin
+        bench.edge_count++;
+        low = (rst_at_edge === 1'b0);
+        bench.edge_transfers(low, low && !reset_low_prev, take_probe, take_build, take_pdict, take_result,
+                             seen_result_cfg, seen_result_count, seen_result_data, !low && reset_low_prev);
+        if (take_probe || (low && !reset_low_prev)) probe_valid = 1'b0;
+        if (take_build || (low && !reset_low_prev)) bdict_valid = 1'b0;
+        if (take_pdict || (low && !reset_low_prev)) pdict_valid = 1'b0;
+        reset_low_prev = low;
+        drive_inputs();
+        #(period_ns * 0.5);
+        bench.check_outputs(reset_low_prev, bdict_ready, pdict_ready, probe_ready, result_valid, result_data,
+                            result_count, result_cfg, seen_result_valid, take_result, seen_result_data,
+                            seen_result_count, seen_result_cfg);
+        bench.sample_probe_port(probe_valid, probe_ready);
+        take_probe = probe_valid && (probe_ready === 1'b1);
+        take_build = bdict_valid && (bdict_ready === 1'b1);
+        take_pdict = pdict_valid && (pdict_ready === 1'b1);
+        take_result = (result_valid === 1'b1) && result_ready;
+        seen_result_valid = (result_valid === 1'b1);
+        seen_result_data = result_data;
+        seen_result_count = result_count;
+        seen_result_cfg = result_cfg;
+        rst_at_edge = rst_n;
+        ->bench.tick;
+      end
+    end
+  end
+
+  function automatic void drive_inputs();
+    if (bench.reset_cycles_left > 0) begin
+      rst_n = 1'b0;
+      bench.reset_cycles_left--;
+    end else begin
+      rst_n = 1'b1;
+    end
+
+    if (!probe_valid) begin
+      if (bench.probe_q.size() > 0 && !bench.chance(bench.probe_gap)) begin
+        probe_valid = 1'b1;
+        probe_cfg = bench.probe_q[0].cfg;
+        probe_data = bench.probe_q[0].data;
+        // one low sample at the edge that may take this item
+        if (bench.reset_on_offer) begin
+          rst_n = 1'b0;
+          bench.reset_on_offer = 1'b0;
+        end
+      end else begin
+        probe_cfg = 1'($urandom);
+        probe_data = {$urandom, $urandom, $urandom, $urandom};
+      end
+    end
+
+    if (!bdict_valid) begin
+      if (bench.build_q.size() > 0 && !bench.model.hold[SIDE_BUILD] && !bench.chance(bench.dict_gap)) begin
+        bdict_valid = 1'b1;
+        bdict_data = bench.build_q[0].data;
+        bdict_len = bench.build_q[0].len;
+        bdict_last = bench.build_q[0].last;
+      end else begin
+        bdict_data = {$urandom, $urandom, $urandom, $urandom};
+        bdict_len = 5'($urandom);
+        bdict_last = 1'($urandom);
+      end
+    end
+
+    if (!pdict_valid) begin
+      if (bench.pdict_q.size() > 0 && !bench.model.hold[SIDE_PROBE] && !bench.chance(bench.dict_gap)) begin
+        pdict_valid = 1'b1;
+        pdict_data = bench.pdict_q[0].data;
+        pdict_len = bench.pdict_q[0].len;
+        pdict_last = bench.pdict_q[0].last;
+      end else begin
+        pdict_data = {$urandom, $urandom, $urandom, $urandom};
+        pdict_len = 5'($urandom);
+        pdict_last = 1'($urandom);
+      end
+    end
+
+    result_ready = bench.chance(bench.ready_percent);
+  endfunction
+
+  initial begin : main
+    bench = new();
+    void'($value$plusargs("test=%s", bench.test_name));
+    void'($value$plusargs("seed=%d", bench.seed));
+    void'($value$plusargs("max_cycles=%d", bench.max_cycles));
+    void'($urandom(bench.seed));
+    void'($value$plusargs("period_ns=%f", bench.period_ns));
+    bench.setup_stuck_memory();
+
+    // power-up reset of a few cycles
+    rst_n = 1'b0;
+    bench.reset_cycles_left = $urandom_range(3, 1) - 1;
+    while (!bench.first_reset_seen || bench.reset_cycles_left > 0
+           || bench.edge_count < bench.reset_last_low_edge + 5
+           || bench.reset_last_low_edge < bench.reset_first_edge) @(bench.tick);
+
+    bench.run_test();
+    $finish;
+  end
+
+endmodule
