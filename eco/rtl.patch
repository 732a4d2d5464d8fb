diff --git a/rtl/stats/fec_stats.sv b/rtl/stats/fec_stats.sv
index 1ac2149..a925593 100644
--- a/rtl/stats/fec_stats.sv
+++ b/rtl/stats/fec_stats.sv
@@ -258,6 +258,7 @@ module fec_stats (
   logic        slot_read_done;
   logic [1:0]  slot_read_sram;
   logic [47:0] read_words [4];
+  logic [15:0] overflow_flags;
 
   stats_registers u_registers (
     .clk                 (core_clk),
@@ -293,7 +294,8 @@ module fec_stats (
     .slot_write_done     (slot_write_done),
     .slot_read_done      (slot_read_done),
     .slot_read_sram      (slot_read_sram),
-    .read_words          (read_words)
+    .read_words          (read_words),
+    .overflow_flags      (overflow_flags)
   );
 
   // ==========================================================================
@@ -448,7 +450,8 @@ module fec_stats (
     .sum_load    (sum_load),
     .staged_load (staged_load[0]),
     .staged      (staged),
-    .write_data  (write_data[0])
+    .write_data  (write_data[0]),
+    .overflow    ()
   );
 
   stats_hist_update #(
@@ -464,13 +467,16 @@ module fec_stats (
     .sum_load    (sum_load),
     .staged_load (staged_load[1]),
     .staged      (staged),
-    .write_data  (write_data[1])
+    .write_data  (write_data[1]),
+    .overflow    ()
   );
 
-  // The bit-error path of hist2 is the one that the saturating revision
-  // changes, so it stays in an instance of its own.
+  // The bit-error counts of hist2 saturate in this revision.
+  logic hist2_overflow;
+
   stats_hist_update #(
-    .INCREMENT_WIDTH (BIT_WIDTH)
+    .INCREMENT_WIDTH (BIT_WIDTH),
+    .SATURATE        (1'b1)
   ) u_update2 (
     .clk         (core_clk),
     .read_load   (read_load[2]),
@@ -482,7 +488,8 @@ module fec_stats (
     .sum_load    (sum_load),
     .staged_load (staged_load[2]),
     .staged      (staged),
-    .write_data  (write_data[2])
+    .write_data  (write_data[2]),
+    .overflow    (hist2_overflow)
   );
 
   stats_hist_update #(
@@ -498,9 +505,26 @@ module fec_stats (
     .sum_load    (sum_load),
     .staged_load (staged_load[3]),
     .staged      (staged),
-    .write_data  (write_data[3])
+    .write_data  (write_data[3]),
+    .overflow    ()
   );
 
+  // Sticky overflow flags
+  //
+  // A bin's sum is formed two cycles after its read, so the bin of the sum
+  // is one behind the frame position's bin.
+  logic [3:0] sum_bin;
+
+  assign sum_bin = 4'(frame_position[4:1] - 4'd1);
+
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      overflow_flags <= 16'd0;
+    end else if (sum_load && hist2_overflow) begin
+      overflow_flags[sum_bin] <= 1'b1;
+    end
+  end
+
   hist_sram u_hist0 (
     .clk          (core_clk),
     .chip_enable  (chip_enable[0]),
diff --git a/rtl/stats/stats_hist_update.sv b/rtl/stats/stats_hist_update.sv
index 3c3f896..ec3a0ff 100644
--- a/rtl/stats/stats_hist_update.sv
+++ b/rtl/stats/stats_hist_update.sv
@@ -4,7 +4,8 @@
 // ============================================================================
 
 module stats_hist_update #(
-  parameter int INCREMENT_WIDTH = 6
+  parameter int INCREMENT_WIDTH = 6,
+  parameter bit SATURATE        = 1'b0
 ) (
   input  logic                       clk,
 
@@ -18,7 +19,8 @@ module stats_hist_update #(
   input  logic                       sum_load,
   input  logic                       staged_load,
   input  logic [47:0]                staged,
-  output logic [47:0]                write_data
+  output logic [47:0]                write_data,
+  output logic                       overflow
 );
 
   // Read register
@@ -32,10 +34,13 @@ module stats_hist_update #(
     end
   end
 
-  // Counts wrap at 2^48 in this revision.
+  // Saturating counts stop at 2^48 - 1, the others wrap.
+  logic [48:0] total;
   logic [47:0] sum;
 
-  assign sum = read_word + 48'(increment);
+  assign total    = {1'b0, read_word} + 49'(increment);
+  assign overflow = SATURATE && total[48];
+  assign sum      = overflow ? {48{1'b1}} : total[47:0];
 
   // Write data register
   always_ff @(posedge clk) begin
diff --git a/rtl/stats/stats_registers.sv b/rtl/stats/stats_registers.sv
index 505a731..20bc4ae 100644
--- a/rtl/stats/stats_registers.sv
+++ b/rtl/stats/stats_registers.sv
@@ -41,7 +41,8 @@ module stats_registers (
   input  logic        slot_write_done,
   input  logic        slot_read_done,
   input  logic [1:0]  slot_read_sram,
-  input  logic [47:0] read_words [4]
+  input  logic [47:0] read_words [4],
+  input  logic [15:0] overflow_flags
 );
 
   // ==========================================================================
@@ -213,7 +214,7 @@ module stats_registers (
         ADDRESS_UNCORRECTABLE:   register_value = uncorrectable;
         ADDRESS_FRAMING:         register_value = framing;
         ADDRESS_DROPPED:         register_value = dropped;
-        ADDRESS_ECO_OVERFLOW:    register_value = 32'd0;
+        ADDRESS_ECO_OVERFLOW:    register_value = {16'd0, overflow_flags};
         default:                 register_value = 32'd0;
       endcase
     end
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 64bd0e6..4efa8a1 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -31,7 +31,7 @@ module top_registers (
   localparam logic [15:0] ADDRESS_DISCARDED_BEATS = 16'h0005;
 
   localparam logic [23:0] ID_BLOCK                = 24'hDF0C00;
-  localparam logic [7:0]  STEPPING                = 8'h01;
+  localparam logic [7:0]  STEPPING                = 8'h02;
 
   // ==========================================================================
   // Access
