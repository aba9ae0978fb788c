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
