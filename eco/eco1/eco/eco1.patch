diff -ruN a/model/mje_model.py b/model/mje_model.py
--- a/model/mje_model.py
+++ b/model/mje_model.py
@@ -30,6 +30,7 @@
 NO_MAP_COUNT = 0x0B
 DICT_ERROR_COUNT = 0x0C
 REFUSED_COUNT = 0x0D
+PROBE_STALL_COUNT = 0x10
 
 REGISTER_NAMES = {
     CODE_BASE: "CODE_BASE",
@@ -45,6 +46,7 @@
     NO_MAP_COUNT: "NO_MAP_COUNT",
     DICT_ERROR_COUNT: "DICT_ERROR_COUNT",
     REFUSED_COUNT: "REFUSED_COUNT",
+    PROBE_STALL_COUNT: "PROBE_STALL_COUNT",
 }
 WRITABLE = {CODE_BASE, PROBE_SIZE, BUILD_SIZE, JOIN_KIND, ERRORS}
 FIELD_MASK = {CODE_BASE: 0xFFFF, PROBE_SIZE: 0x3FFF, BUILD_SIZE: 0x1FFF, JOIN_KIND: 0x1}
@@ -91,6 +93,12 @@
 
 
 @dataclass(frozen=True)
+class Stall:
+    """The item at the head of the probe stream waits for this many edges."""
+    edges: int
+
+
+@dataclass(frozen=True)
 class Reset:
     """rst_n is pulled low with the pipeline drained."""
 
@@ -287,6 +295,7 @@
         self.no_map_count = 0
         self.dict_error_count = 0
         self.refused_count = 0
+        self.probe_stall_count = 0
         self.map_valid = False
         self.merge = None
         self.bist_running = False
@@ -295,6 +304,12 @@
 
     # probe stream
 
+    def add_stalls(self, edges):
+        """Counts edges with probe_valid high and probe_ready low, which the model has no clock to see."""
+        if edges < 0:
+            raise ValueError("stalled edges cannot be negative")
+        self.probe_stall_count = (self.probe_stall_count + edges) & MASK32
+
     def run(self, items):
         for item in items:
             if self.blocked:
@@ -308,6 +323,8 @@
                 self.flush_group()
                 self.finish_merge()
                 self.finish_bist()
+            elif isinstance(item, Stall):
+                self.add_stalls(item.edges)
             elif isinstance(item, Reset):
                 self.reset()
             else:
@@ -438,6 +455,7 @@
             NO_MAP_COUNT: self.no_map_count,
             DICT_ERROR_COUNT: self.dict_error_count,
             REFUSED_COUNT: self.refused_count,
+            PROBE_STALL_COUNT: self.probe_stall_count,
         }[address]
 
     def status(self):
diff -ruN a/model/test_mje_model.py b/model/test_mje_model.py
--- a/model/test_mje_model.py
+++ b/model/test_mje_model.py
@@ -5,8 +5,8 @@
 from mje_model import (
     BAD_PACKET, BIST_DONE, BIST_FAIL, BIST_RUNNING, BUILD_SIZE, BUSY, CODE_BASE, DICT_ERROR_COUNT,
     DICT_FORMAT, ERRORS, JOIN_KIND, MAP_VALID, MERGE_ACTIVE, NO_MAP, NO_MAP_COUNT, PAYLOAD_LOST,
-    PROBE_SIZE, RANGE_MISS_COUNT, REFUSED_COUNT, RESULT_COUNT, ROW_COUNT, SIZE_RANGE, STATUS,
-    Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Wait, bist_start,
+    PROBE_SIZE, PROBE_STALL_COUNT, RANGE_MISS_COUNT, REFUSED_COUNT, RESULT_COUNT, ROW_COUNT, SIZE_RANGE,
+    STATUS, Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Stall, Wait, bist_start,
     dictionary_beats, merge_start, payload_entry, payload_write, probe_beat, read_entry,
     reg_read, reg_write, result_lane, string_beats,
 )
@@ -320,6 +320,49 @@
     assert answer.value == MERGE_ACTIVE and answer.accepts(MAP_VALID)
 
 
+# probe stall counter
+
+def test_stall_count_is_zero_after_reset():
+    engine = MergeJoinEngine()
+    engine.run([reg_read(PROBE_STALL_COUNT)])
+    assert engine.outputs == [Answer(PROBE_STALL_COUNT, 0)]
+    engine.add_stalls(12)
+    engine.run([Reset(), reg_read(PROBE_STALL_COUNT)])
+    assert engine.outputs[-1].value == 0
+
+
+def test_added_stalls_read_back():
+    engine = MergeJoinEngine()
+    engine.add_stalls(5)
+    engine.run([Stall(3), reg_read(PROBE_STALL_COUNT), probe_beat([0] * 8), Stall(0), Stall(40),
+                reg_read(PROBE_STALL_COUNT)])
+    assert [answer.value for answer in engine.outputs] == [8, 48]
+    assert engine.read(REFUSED_COUNT) == 0 and engine.read(ERRORS) == NO_MAP
+
+
+def test_stall_count_wraps_at_32_bits():
+    engine = MergeJoinEngine()
+    engine.add_stalls(0xFFFFFFFE)
+    engine.run([reg_read(PROBE_STALL_COUNT), Stall(1), reg_read(PROBE_STALL_COUNT), Stall(3),
+                reg_read(PROBE_STALL_COUNT)])
+    assert [answer.value for answer in engine.outputs] == [0xFFFFFFFE, 0xFFFFFFFF, 2]
+
+
+def test_stall_count_write_is_refused():
+    engine = MergeJoinEngine()
+    engine.add_stalls(7)
+    engine.run([reg_write(PROBE_STALL_COUNT, 0), reg_write(PROBE_STALL_COUNT, 0x1234),
+                reg_read(PROBE_STALL_COUNT)])
+    assert engine.outputs[-1].value == 7
+    assert engine.read(ERRORS) == BAD_PACKET
+    assert engine.read(REFUSED_COUNT) == 2
+
+
+def test_negative_stalls_are_rejected():
+    with pytest.raises(ValueError):
+        MergeJoinEngine().add_stalls(-1)
+
+
 # BIST
 
 def test_bist_drops_beats_refuses_work_and_loses_payload():
diff -ruN a/rtl/mje_config.sv b/rtl/mje_config.sv
--- a/rtl/mje_config.sv
+++ b/rtl/mje_config.sv
@@ -96,6 +96,7 @@
   logic [31:0]  no_map_count;
   logic [31:0]  dict_error_count;
   logic [31:0]  refused_count;
+  logic [31:0]  probe_stall_count;
 
   // Input register and skid
   mje_config_input u_input (
@@ -153,7 +154,7 @@
       REG_CODE_BASE, REG_PROBE_SIZE, REG_BUILD_SIZE, REG_JOIN_KIND,
       REG_STATUS, REG_ERRORS, REG_BIST_FAIL, REG_ROW_COUNT,
       REG_RESULT_COUNT, REG_RANGE_MISS_COUNT, REG_NO_MAP_COUNT,
-      REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT: readable = 1'b1;
+      REG_DICT_ERROR_COUNT, REG_REFUSED_COUNT, REG_PROBE_STALL_COUNT: readable = 1'b1;
       default: readable = 1'b0;
     endcase
   end
@@ -194,6 +195,7 @@
       REG_NO_MAP_COUNT:     read_value = no_map_count;
       REG_DICT_ERROR_COUNT: read_value = dict_error_count;
       REG_REFUSED_COUNT:    read_value = refused_count;
+      REG_PROBE_STALL_COUNT: read_value = probe_stall_count;
       default:              read_value = 32'd0;
     endcase
   end
@@ -336,4 +338,16 @@
     end
   end
 
+  // Probe stall counter
+  // Every edge at which the probe port offers a beat and the block does not
+  // take it, whatever holds the stream. It counts at the edge itself, so a
+  // read always includes the stalls before the packet acts.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      probe_stall_count <= 32'd0;
+    end else if (probe_valid && !probe_ready) begin
+      probe_stall_count <= probe_stall_count + 32'd1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mje_pkg.sv b/rtl/mje_pkg.sv
--- a/rtl/mje_pkg.sv
+++ b/rtl/mje_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [7:0] REG_NO_MAP_COUNT = 8'h0B;
   localparam logic [7:0] REG_DICT_ERROR_COUNT = 8'h0C;
   localparam logic [7:0] REG_REFUSED_COUNT = 8'h0D;
+  localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
 
   // Error flag bits
   localparam int ERR_NO_MAP = 0;
diff -ruN a/tb/troyes_mje_tb_stall.sv b/tb/troyes_mje_tb_stall.sv
--- a/tb/troyes_mje_tb_stall.sv
+++ b/tb/troyes_mje_tb_stall.sv
@@ -0,0 +1,585 @@
+// Troyes-MJE testbench: the probe stall counter, on the main testbench's harness
+`timescale 1ns/1ps
+
+package mje_tb_stall_pkg;
+  import mje_tb_pkg::*;
+  import mje_tb_tests_pkg::*;
+
+  localparam logic [7:0] REG_PROBE_STALL_COUNT = 8'h10;
+
+  class mje_tb_stall_bench extends mje_tb_bench;
+    // The bench counts stalled edges itself and never gets near the 32-bit
+    // wrap in a run, so the wrap is left to the reference model's tests.
+    logic [31:0] stalls = '0;
+    int idle_low_edges = 0;
+
+    // probe port at the last sample, for the next edge
+    bit stall_sampled = 1'b0;
+    bit valid_sampled = 1'b0;
+    bit ready_sampled = 1'b0;
+
+    // counter reads taken whose answers have not come back
+    int open_reads[$];
+
+    // a run takes about 20,000 edges
+    function new();
+      super.new();
+      max_cycles = 50000;
+    endfunction
+
+    function void sample_probe_port(logic valid, logic ready);
+      valid_sampled = (valid === 1'b1);
+      ready_sampled = (ready === 1'b1);
+      stall_sampled = valid_sampled && !ready_sampled;
+    endfunction
+
+    // The main model refuses address 0x10 like any unused one. For a read of
+    // it the refusal is taken back here and the answer is given the bench's
+    // own count. A write stays refused, as the model has it.
+    function void edge_transfers(bit low, bit first_low, bit take_probe, bit take_build, bit take_pdict,
+                                 bit take_result, logic seen_cfg, logic [3:0] seen_count,
+                                 logic [511:0] seen_data, bit released);
+      bit counter_read;
+      int tag;
+      logic [31:0] refused_before;
+      logic [5:0] errors_before;
+      expect_t item;
+
+      counter_read = 1'b0;
+      if (take_probe && !low && probe_q.size() > 0) begin
+        counter_read = probe_q[0].cfg && probe_q[0].data[3:0] == OP_REG_READ
+                       && probe_q[0].data[15:8] == REG_PROBE_STALL_COUNT;
+        tag = int'(probe_q[0].data[127:96]);
+      end
+      refused_before = model.refused;
+      errors_before = model.errors;
+
+      super.edge_transfers(low, first_low, take_probe, take_build, take_pdict, take_result,
+                           seen_cfg, seen_count, seen_data, released);
+
+      // stalled edges, from the fourth edge after the last low sample
+      if (low || edge_count <= reset_last_low_edge + 3) begin
+        stalls = '0;
+        open_reads.delete();
+      end else if (stall_sampled) begin
+        stalls++;
+      end
+      if (!low && edge_count > reset_last_low_edge + 4 && !valid_sampled && !ready_sampled) idle_low_edges++;
+
+      // A read answers with the count at the edge where it acts, so the
+      // tests keep the stream idle behind it until the answer is back.
+      while (open_reads.size() > 0 && answer_value.exists(open_reads[0])) void'(open_reads.pop_front());
+      if (stall_sampled && open_reads.size() > 0 && !low && edge_count > reset_last_low_edge + 3) begin
+        fail("bench: probe item stalled behind a counter read that has not answered");
+      end
+
+      if (counter_read) begin
+        model.refused = refused_before;
+        model.errors[FLAG_BAD_PACKET] = errors_before[FLAG_BAD_PACKET];
+        item = model.expect_q.pop_back();
+        item.data[31:0] = stalls;
+        model.expect_q.push_back(item);
+        open_reads.push_back(tag);
+      end
+    endfunction
+
+    //--------------------------------------------------------------------------
+    // helpers
+
+    task read_stalls(output logic [31:0] value);
+      read_reg(REG_PROBE_STALL_COUNT, value);
+    endtask
+
+    // The scoreboard holds each answer to the count. These check that a phase
+    // stalled at all.
+    function void check_phase(string name, logic [31:0] start_count, logic [31:0] value, int least);
+      $display("%s: %0d stalled edges, counter %0d", name, value - start_count, value);
+      if (value - start_count < 32'(least)) begin
+        fail($sformatf("%s stalled on %0d edges, fewer than the %0d it was built for", name, value - start_count, least));
+      end
+    endfunction
+
+    task close_phase(string name, logic [31:0] start_count, int least);
+      logic [31:0] value;
+      read_stalls(value);
+      check_phase(name, start_count, value, least);
+    endtask
+
+    // every probe entry matched and every payload present, codes base and up
+    task build_full_map(int base, int entries);
+      mje_tb_job job;
+      int plan[$];
+      send_write(REG_CODE_BASE, 32'(base));
+      load_payload(entries, 100);
+      for (int i = 0; i < entries; i++) plan.push_back(0);
+      job = make_planned_job(plan, 16, 1'b0, 1'b0, 0);
+      start_job(job);
+      wait_merge_done();
+      drain();
+    endtask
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
+    // Holds result_ready low and offers one beat at a time until probe_ready
+    // drops, so that no beat waits at the port. Then the stream stays idle
+    // with probe_ready low before more beats and a read are offered.
+    task back_pressure(int base, int entries);
+      logic [31:0] start_count;
+      logic [31:0] value;
+      int tag;
+      int offered;
+      read_stalls(start_count);
+      ready_percent = 0;
+      offered = 0;
+      while (ready_sampled) begin
+        send_matching_beats(base, 1, entries);
+        offered++;
+        while (probe_q.size() > 0) @(tick);
+        step(2);
+        if (offered > 200) begin
+          fail("probe_ready still high with result_ready held low for 200 beats");
+          break;
+        end
+      end
+      idle_low_edges = 0;
+      step(60);
+      $display("back-pressure: probe_ready low after %0d beats, then %0d idle edges with it low",
+               offered, idle_low_edges);
+      if (idle_low_edges < 50) fail($sformatf("only %0d of 60 idle edges had probe_ready low", idle_low_edges));
+
+      send_matching_beats(base, 12, entries);
+      tag = send_read(REG_PROBE_STALL_COUNT);
+      while (stalls - start_count < 80) @(tick);
+      ready_percent = 100;
+      wait_answer(tag, value);
+      check_phase("back-pressure", start_count, value, 80);
+
+      ready_percent = 30;
+      send_matching_beats(base, 40, entries);
+      close_phase("random result_ready", value, 10);
+      ready_percent = 100;
+    endtask
+
+    // eight codes of one beat on one map bank
+    task bank_conflicts(int base, int entries);
+      logic [31:0] start_count;
+      read_stalls(start_count);
+      repeat (60) begin
+        logic [15:0] codes[8];
+        int bank;
+        bank = $urandom_range(7);
+        foreach (codes[k]) codes[k] = 16'(base + 8 * $urandom_range(entries / 8 - 1) + bank);
+        send_codes(codes);
+      end
+      close_phase("bank conflicts", start_count, 50);
+    endtask
+
+    // packets behind rows in flight, with beats behind them
+    task barrier(int base, int entries);
+      logic [31:0] start_count;
+      read_stalls(start_count);
+      repeat (30) begin
+        send_matching_beats(base, 1, entries);
+        if (chance(50)) send_write(REG_CODE_BASE, 32'(base));
+        else void'(send_read(REG_ROW_COUNT));
+        send_matching_beats(base, 2, entries);
+      end
+      close_phase("barrier", start_count, 60);
+    endtask
+
+    // a write to the counter is refused and leaves it alone
+    task counter_write();
+      logic [31:0] refused_before;
+      logic [31:0] refused_after;
+      logic [31:0] flags;
+      logic [31:0] start_count;
+      logic [31:0] after;
+      logic [31:0] value;
+      send_write(REG_ERRORS, 32'h3f);
+      read_reg(REG_REFUSED_COUNT, refused_before);
+      read_stalls(start_count);
+      if (start_count == 0) fail("no stalled edges counted before the write test");
+      send_write(REG_PROBE_STALL_COUNT, ~start_count);
+      read_reg(REG_ERRORS, flags);
+      read_reg(REG_REFUSED_COUNT, refused_after);
+      read_stalls(after);
+      if (!flags[FLAG_BAD_PACKET]) fail($sformatf("write to the stall counter left ERRORS at %02h", flags));
+      if (refused_after != refused_before + 1) begin
+        fail($sformatf("write to the stall counter moved REFUSED_COUNT from %0d to %0d", refused_before, refused_after));
+      end
+      if (after != start_count) fail($sformatf("write to the stall counter moved it from %0d to %0d", start_count, after));
+      send_write(REG_PROBE_STALL_COUNT, 32'd0);
+      read_stalls(value);
+      if (value != start_count) fail($sformatf("write of 0 moved the stall counter from %0d to %0d", start_count, value));
+
+      // neighbours of the address stay unused
+      void'(send_read(8'h11));
+      void'(send_read(8'h30));
+      void'(send_read(8'h90));
+      drain();
+    endtask
+
+    // Reads apart with the stream idle while a slow merge runs, then beats
+    // that wait for its map.
+    task merge_wait(int base);
+      mje_tb_job job;
+      logic [31:0] first;
+      logic [31:0] second;
+      job = make_job(320, 260, 60, 16, 1'b0, 0);
+      dict_gap = 70;
+      start_job(job);
+      read_stalls(first);
+      step($urandom_range(200, 100));
+      read_stalls(second);
+      if (second != first) fail($sformatf("stall counter moved from %0d to %0d with probe_valid low", first, second));
+      send_random_codes(30, base, base + job.probe_count() - 1);
+      close_phase("merge", second, 200);
+      dict_gap = 0;
+      drain();
+    endtask
+
+    // answers held back during BIST, which drops the beats between them
+    task bist_traffic();
+      logic [31:0] start_count;
+      logic [31:0] value;
+      int tag;
+      int done_edge;
+      read_stalls(start_count);
+      send_bist_start();
+      ready_percent = 25;
+      repeat (40) begin
+        send_random_codes(2, 0, 65535);
+        void'(send_read(REG_ROW_COUNT));
+      end
+      tag = send_read(REG_PROBE_STALL_COUNT);
+      wait_answer(tag, value);
+      if (read_take_edge[tag] - bist_start_edge > 2400) fail("bench: counter read taken after BIST may have ended");
+      check_phase("BIST", start_count, value, 20);
+      ready_percent = 100;
+      wait_bist_done(done_edge);
+    endtask
+
+    // One stall of over 2**13 edges, so that the counter's bit 13 is seen to
+    // rise. The watchdog is widened for it, as no transfer happens meanwhile.
+    task long_hold(int base, int entries);
+      logic [31:0] start_count;
+      logic [31:0] value;
+      int limit;
+      read_stalls(start_count);
+      limit = stall_limit;
+      stall_limit = 10000;
+      ready_percent = 0;
+      send_matching_beats(base, 40, entries);
+      while (stalls < 32'h2000 + 100) @(tick);
+      ready_percent = 100;
+      drain();
+      stall_limit = limit;
+      read_stalls(value);
+      check_phase("long back-pressure", start_count, value, 100);
+      if (!value[13]) fail($sformatf("long back-pressure left the stall counter at %0d", value));
+    endtask
+
+    // Resets for `cycles` low samples with nothing offered behind them.
+    task quiet_reset(int cycles);
+      int start_resets;
+      start_resets = resets;
+      reset_cycles_left = cycles;
+      while (resets == start_resets) @(tick);
+      while (reset_cycles_left > 0 || edge_count < reset_last_low_edge + 5
+             || reset_last_low_edge < reset_first_edge) @(tick);
+      step(2);
+    endtask
+
+    //--------------------------------------------------------------------------
+    // tests
+
+    task stall_traffic();
+      logic [31:0] value;
+      int base;
+      base = $urandom_range(20000, 100);
+
+      read_stalls(value);
+      $display("power-up reset: counter %0d", value);
+      if (value != 0) fail($sformatf("stall counter %0d after the power-up reset", value));
+
+      build_full_map(base, 1024);
+      back_pressure(base, 1024);
+      bank_conflicts(base, 1024);
+      barrier(base, 1024);
+      counter_write();
+      merge_wait(base);
+      bist_traffic();
+      read_all_registers();
+      read_stalls(value);
+    endtask
+
+    // The item that apply_reset offers through the reset waits at the port
+    // on exactly one counted edge, the fourth after the last low sample.
+    task stall_resets();
+      logic [31:0] value;
+      logic [31:0] start_count;
+      int base;
+      base = $urandom_range(20000, 100);
+
+      build_full_map(base, 512);
+      long_hold(base, 512);
+
+      start_count = stalls;
+      ready_percent = 0;
+      send_matching_beats(base, 40, 512);
+      while (stalls - start_count < 100) @(tick);
+      quiet_reset($urandom_range(3, 1));
+      ready_percent = 100;
+      read_stalls(value);
+      $display("reset in mid-traffic, nothing offered: counter %0d", value);
+      if (value != 0) fail($sformatf("stall counter %0d after a reset in mid-traffic", value));
+
+      // counts afresh, without a map
+      ready_percent = 0;
+      repeat (12) begin
+        send_random_codes(1, 0, 65535);
+        void'(send_read(REG_NO_MAP_COUNT));
+      end
+      while (stalls < 30) @(tick);
+      ready_percent = 100;
+      drain();
+      close_phase("after reset", 32'd0, 30);
+
+      start_count = stalls;
+      ready_percent = 0;
+      repeat (8) begin
+        send_random_codes(1, 0, 65535);
+        void'(send_read(REG_ROW_COUNT));
+      end
+      while (stalls - start_count < 20) @(tick);
+      apply_reset(1);
+      ready_percent = 100;
+      read_stalls(value);
+      $display("read offered through a reset: counter %0d", value);
+      if (value != 1) fail($sformatf("stall counter %0d after a read offered through a reset, expected 1", value));
+
+      apply_reset($urandom_range(4, 2), 1'b1);
+      read_stalls(value);
+      $display("beat offered through a reset: counter %0d", value);
+      if (value != 1) fail($sformatf("stall counter %0d after a beat offered through a reset, expected 1", value));
+      build_full_map(base, 512);
+      bank_conflicts(base, 512);
+      read_all_registers();
+    endtask
+
+    task run_test();
+      case (test_name)
+        "stall_count": begin
+          stall_traffic();
+          stall_resets();
+        end
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      drain();
+      while (build_q.size() > 0 || pdict_q.size() > 0) @(tick);
+      step(20);
+      if (model.expect_q.size() != 0) fail($sformatf("%0d expected beats never came", model.expect_q.size()));
+      summary();
+    endtask
+  endclass
+
+endpackage
+
+module troyes_mje_tb_stall;
+  import mje_tb_pkg::*;
+  import mje_tb_tests_pkg::*;
+  import mje_tb_stall_pkg::*;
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
+  mje_tb_stall_bench bench;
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
