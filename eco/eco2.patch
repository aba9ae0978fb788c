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
