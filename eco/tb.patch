diff --git a/tb/dunite_fec_tb.sv b/tb/dunite_fec_tb.sv
index b855404..2d7a845 100644
--- a/tb/dunite_fec_tb.sv
+++ b/tb/dunite_fec_tb.sv
@@ -2029,8 +2029,8 @@ module dunite_fec_tb;
 
   // A hist2 word preset 12 below full scale in the current interval, then
   // two codewords of 10 bit errors each on its lane. The first leaves it 2
-  // below full scale and the second takes it past 2^48, where this revision
-  // wraps it to 7 and sets no ECO_OVERFLOW bit.
+  // below full scale and the second takes it past 2^48, where the second
+  // stepping holds it at 2^48 - 1 and sets the lane's ECO_OVERFLOW bit.
   task automatic hist2_full_scale();
     localparam int LANE = 14;
     logic [63:0] word;
@@ -2055,14 +2055,267 @@ module dunite_fec_tb;
 
     send_lane_errors(lanes, values, "hist2 count past full scale");
     ring.read_word(STOP_STATS, hist_address(2, current, LANE), word);
-    check(word == 64'h0000_0000_0000_0007, $sformatf("hist2 count wrapping at 2^48 read %016h", word));
-    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h0, "ECO_OVERFLOW after a hist2 count wrapped");
+    check(word == HIST_FULL_SCALE, $sformatf("hist2 count saturating at 2^48 - 1 read %016h", word));
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'(1 << LANE), "ECO_OVERFLOW after a hist2 count saturated");
     sram           = '{1, 2};
     interval_index = '{current, current};
     bin            = '{LANE, LANE};
     check_histograms(sram, interval_index, bin);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: saturation
+  // --------------------------------------------------------------------------
+
+  // All hist2 words of one interval and ECO_OVERFLOW against the reference
+  task automatic check_hist2(input int interval_index, input string what);
+    logic [15:0] addresses[$];
+    logic [63:0] words[$];
+    for (int b = 0; b < BINS; b++) begin
+      addresses.push_back(hist_address(2, interval_index, b));
+    end
+    ring.read_stream(STOP_STATS, addresses, words);
+    foreach (words[b]) begin
+      check(words[b] == 64'(monitor.histogram[2][interval_index][b]),
+            $sformatf("%s: hist2 interval %0d bin %0d read %016h, expected %016h", what, interval_index, b, words[b],
+                      monitor.histogram[2][interval_index][b]));
+    end
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, {16'h0, monitor.overflow}, {what, ": ECO_OVERFLOW"});
+  endtask
+
+  task automatic preset_hist2(input int interval_index, input int lane, input logic [63:0] value);
+    ring.write_word(STOP_STATS, hist_address(2, interval_index, lane), value);
+    monitor.preset(2, interval_index, lane, longint'(value));
+  endtask
+
+  task automatic run_saturation();
+    int          lanes[$];
+    logic [9:0]  values[$];
+    int          sram[$];
+    int          interval_index[$];
+    int          bin[$];
+    logic [63:0] word;
+    bit          preset_done;
+    int          after_preset;
+
+    start_up(CORE_RESET_NS, RING_RESET_NS);
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h0, "ECO_OVERFLOW after reset");
+    configure_stats(1'b0, 0, 4'h0, 0, 0, 0);
+    set_armed(1'b1);
+
+    // Interval 1 with its first visits done, so that a core reset later
+    // leaves its words alone
+    idle_advances(1);
+    lanes.delete();
+    values.delete();
+    send_lane_errors(lanes, values, "clean codeword");
+
+    // Presets near and at full scale set no flag
+    preset_hist2(1, 0, HIST_FULL_SCALE - 3);
+    preset_hist2(1, 6, HIST_FULL_SCALE - 3);
+    preset_hist2(1, 15, HIST_FULL_SCALE - 3);
+    preset_hist2(1, 9, HIST_FULL_SCALE - 20);
+    preset_hist2(1, 3, HIST_FULL_SCALE - 1000);
+    preset_hist2(1, 12, HIST_FULL_SCALE);
+    preset_hist2(1, 4, HIST_FULL_SCALE - 2);
+    preset_hist2(1, 10, HIST_FULL_SCALE - 2);
+    check_hist2(1, "presets");
+
+    // Lanes 0, 6 and 15 pass full scale, lane 9 meets it exactly, lane 3
+    // stays below and lane 12 has no errors
+    lanes  = '{0, 6, 15, 9, 9, 3, 3, 3, 1};
+    values = '{10'h3FF, 10'h00F, 10'h3FF, 10'h3FF, 10'h3FF, 10'h3FF, 10'h3FF, 10'h3FF, 10'h001};
+    send_lane_errors(lanes, values, "first saturating codeword");
+    check(monitor.overflow == 16'h8041 && monitor.histogram[2][1][9] == HIST_FULL_SCALE
+          && monitor.histogram[2][1][3] == HIST_FULL_SCALE - 970, "bench: first saturating codeword");
+    check_hist2(1, "first saturating codeword");
+
+    // More counts on a saturated lane and on the lane preset at full scale,
+    // while the sweeps visit the exact fit with nothing to add
+    lanes  = '{0, 12};
+    values = '{10'h3FF, 10'h001};
+    send_lane_errors(lanes, values, "counts at full scale");
+    check(monitor.overflow == 16'h9041, "bench: counts at full scale");
+    check_hist2(1, "counts at full scale");
+
+    // One bit past the exact fit. The other SRAMs' words at full scale
+    // wrap on the same codeword.
+    for (int s = 0; s < HIST_SRAMS; s++) begin
+      if (s != 2) begin
+        sram.push_back(s);
+        interval_index.push_back(1);
+        bin.push_back(s == 1 ? 9 : 1);
+        ring.write_word(STOP_STATS, hist_address(s, 1, bin[$]), HIST_FULL_SCALE);
+        monitor.preset(s, 1, bin[$], longint'(HIST_FULL_SCALE));
+      end
+    end
+    lanes  = '{9};
+    values = '{10'h001};
+    send_lane_errors(lanes, values, "one bit past the exact fit");
+    check(monitor.overflow == 16'h9241 && monitor.histogram[0][1][1] == 0, "bench: one bit past the exact fit");
+    check_hist2(1, "one bit past the exact fit");
+    check_histograms(sram, interval_index, bin);
+
+    // Flags stay through writes of ECO_OVERFLOW, a ring reset and presets
+    ring.write_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h0);
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h9241, "ECO_OVERFLOW after a write of 0");
+    ring.write_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'hFFFF_FFFF);
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h9241, "ECO_OVERFLOW after a write of ones");
+    pulse_ring_reset();
+    check_hist2(1, "after a ring reset");
+    preset_hist2(1, 0, 64'h5);
+    preset_hist2(1, 2, HIST_FULL_SCALE);
+    check_hist2(1, "presets after saturation");
+
+    // The fifth codeword of interval 1 ends it. Its counts reach interval 1
+    // in the sweep in progress or in the flush sweep, whichever visits the
+    // bin after them. The flush trials at the end tell the two apart.
+    ring.write_register(STOP_STATS, STATS_INTERVAL_LENGTH, 32'd5);
+    monitor.interval_length = 5;
+    lanes  = '{0, 5, 4, 10};
+    values = '{10'h3FF, 10'h001, 10'h3FF, 10'h00F};
+    send_lane_errors(lanes, values, "saturation at an interval boundary");
+    check(monitor.interval == 2 && monitor.overflow == 16'h9651 && monitor.histogram[2][1][0] == 15,
+          "bench: saturation at an interval boundary");
+    ring.expect_register(STOP_STATS, STATS_INTERVAL, 32'd2, "INTERVAL after the boundary");
+    check_hist2(1, "interval before the boundary");
+
+    // The first visits of interval 2 replace the words with their counts
+    lanes  = '{0, 4, 12};
+    values = '{10'h3FF, 10'h3FF, 10'h3FF};
+    send_lane_errors(lanes, values, "counts after the boundary");
+    check(monitor.histogram[2][2][4] == 10, "bench: counts after the boundary");
+    check_hist2(2, "interval after the boundary");
+
+    // A core reset clears every flag and keeps the words
+    pulse_core_reset();
+    check(monitor.overflow == 16'h0, "bench: flags after a core reset");
+    check_hist2(1, "interval 1 after a core reset");
+    check_hist2(2, "interval 2 after a core reset");
+
+    // Reads of full-scale words of interval 1 and then presets, in
+    // mid-traffic. Lanes 7 and 15 go 5 below full scale and lane 11 to full
+    // scale, and codewords with 10 bit errors on lanes 7 and 15 keep arriving
+    // until after the presets are committed.
+    configure_stats(1'b0, 0, 4'h0, 0, 0, 0);
+    set_armed(1'b1);
+    lanes.delete();
+    values.delete();
+    send_lane_errors(lanes, values, "clean codeword after the core reset");
+    preset_done  = 1'b0;
+    after_preset = 0;
+    lanes  = '{7, 15};
+    values = '{10'h3FF, 10'h3FF};
+    fork
+      begin
+        int positions[$];
+        positions = '{lane_position(7, 0), lane_position(15, 0)};
+        while (after_preset < 3) begin
+          send_codeword(with_errors(positions, values), decode_of(positions, values), 1'b0, 0, 0);
+          source.gap(20);
+          if (preset_done) begin
+            after_preset++;
+          end
+        end
+      end
+      begin
+        wait_cycles(400);
+        for (int k = 0; k < 6; k++) begin
+          ring.read_word(STOP_STATS, hist_address(2, 1, 6), word);
+          check(word == HIST_FULL_SCALE, $sformatf("hist2 interval 1 lane 6 read in traffic %016h", word));
+        end
+        ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h0, "ECO_OVERFLOW after reads of full-scale words");
+        ring.write_word(STOP_STATS, hist_address(2, 0, 7), HIST_FULL_SCALE - 5);
+        ring.write_word(STOP_STATS, hist_address(2, 0, 15), HIST_FULL_SCALE - 5);
+        ring.write_word(STOP_STATS, hist_address(2, 0, 11), HIST_FULL_SCALE);
+        wait_ring(ACCESS_RING_CYCLES);
+        preset_done = 1'b1;
+      end
+    join
+    monitor.drain(LATENCY_LIMIT, "presets in traffic");
+    wait_cycles(HIST_SETTLE_CYCLES);
+    foreach (lanes[e]) begin
+      ring.read_word(STOP_STATS, hist_address(2, 0, lanes[e]), word);
+      check(word == HIST_FULL_SCALE, $sformatf("hist2 lane %0d preset in traffic read %016h", lanes[e], word));
+    end
+    ring.read_word(STOP_STATS, hist_address(2, 0, 11), word);
+    check(word == HIST_FULL_SCALE, $sformatf("hist2 lane 11 preset at full scale in traffic read %016h", word));
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h8080, "ECO_OVERFLOW after presets in traffic");
+    check_counters();
+
+    flush_trials();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Flush sweep at an interval boundary
+  // --------------------------------------------------------------------------
+
+  // Each trial ends interval 0 after a core reset, with hist2 lane 0 preset
+  // 3 below full scale: a clean codeword, a gap, a codeword with one 10-bit
+  // error on lane 0 that ends the interval, and a clean codeword at once. The
+  // gap moves the boundary across the phases of the sweep.
+  //
+  // The third codeword waits out the intake hold and costs 2 cycles in the
+  // merge, so the hold is the spacing of the last two summaries less 2. The
+  // sweep in progress at the boundary began 68 cycles less the hold before
+  // it, and a sweep visits bin 0 first. A hold of FLUSH_HOLD_LIMIT or less
+  // therefore puts that visit at least 4 cycles ahead of the lane 0 error,
+  // which only the flush sweep can then carry into interval 0.
+  localparam int FLUSH_GAP_STEP   = 3;
+  localparam int FLUSH_HOLD_LIMIT = 60;
+  localparam int MERGE_CLEAN      = 2;
+
+  task automatic flush_trial(input int gap, output int hold);
+    int          positions[$];
+    logic [9:0]  values[$];
+    logic [63:0] word;
+    int          first;
+
+    pulse_core_reset();
+    ring.write_register(STOP_STATS, STATS_INTERVAL_LENGTH, 32'd2);
+    monitor.interval_length = 2;
+    set_armed(1'b1);
+    preset_hist2(0, 0, HIST_FULL_SCALE - 3);
+
+    first = int'(source.next_seq);
+    send_codeword(with_errors(positions, values), decode_of(positions, values), 1'b0, 0, 0);
+    source.gap(gap);
+    positions = '{lane_position(0, 33)};
+    values    = '{10'h3FF};
+    send_codeword(with_errors(positions, values), decode_of(positions, values), 1'b0, 0, 0);
+    positions.delete();
+    values.delete();
+    send_codeword(with_errors(positions, values), decode_of(positions, values), 1'b0, 0, 0);
+    monitor.drain(LATENCY_LIMIT, "flush trial");
+    wait_cycles(HIST_SETTLE_CYCLES);
+
+    hold = monitor.summary_cycle[first + 2] - monitor.summary_cycle[first + 1] - MERGE_CLEAN;
+    check(hold >= 34 && hold <= 67, $sformatf("flush trial, gap %0d: intake held for %0d cycles", gap, hold));
+    check(monitor.interval == 1 && monitor.overflow == 16'h0001
+          && monitor.histogram[2][0][0] == HIST_FULL_SCALE, "bench: flush trial");
+    ring.read_word(STOP_STATS, hist_address(2, 0, 0), word);
+    check(word == HIST_FULL_SCALE, $sformatf("flush trial, gap %0d, hold %0d: hist2 interval 0 lane 0 read %016h", gap,
+                                             hold, word));
+    ring.expect_register(STOP_STATS, STATS_ECO_OVERFLOW, 32'h0001,
+                         $sformatf("flush trial, gap %0d, hold %0d: ECO_OVERFLOW", gap, hold));
+  endtask
+
+  task automatic flush_trials();
+    int hold;
+    int carried;
+    carried = 0;
+    for (int gap = 0; gap < 34; gap += FLUSH_GAP_STEP) begin
+      flush_trial(gap, hold);
+      if (hold <= FLUSH_HOLD_LIMIT) begin
+        carried++;
+      end
+    end
+    $display("FIGURE flush_sweep_trials %0d", carried);
+    check(carried > 0, "no flush trial left the lane 0 error to the flush sweep");
+    check_hist2(0, "interval 0 after the flush trials");
+    check_counters();
+  endtask
+
   // --------------------------------------------------------------------------
   // Run: resets
   // --------------------------------------------------------------------------
@@ -3777,6 +4030,7 @@ module dunite_fec_tb;
       "ring":      limit_us = 800.0;
       "resets":    limit_us = 1500.0;
       "repair":    limit_us = 2000.0;
+      "saturation": limit_us = 400.0;
       default: begin
         limit_us = 0.0;
         fail($sformatf("unknown run %s", test_name));
@@ -3864,4 +4118,12 @@ module dunite_fec_tb;
     end
   end
 
+  initial begin
+    wait (loaded);
+    if (test_name == "saturation") begin
+      run_saturation();
+      finish_run(test_name);
+    end
+  end
+
 endmodule
diff --git a/tb/tb_fec_pkg.sv b/tb/tb_fec_pkg.sv
index efaccb1..8bb5d8b 100644
--- a/tb/tb_fec_pkg.sv
+++ b/tb/tb_fec_pkg.sv
@@ -52,7 +52,7 @@ package tb_fec_pkg;
   localparam logic [15:0] TOP_CODEWORDS       = 16'h0003;
   localparam logic [15:0] TOP_FRAMING_ERRORS  = 16'h0004;
   localparam logic [15:0] TOP_DISCARDED_BEATS = 16'h0005;
-  localparam logic [7:0]  STEPPING            = 8'h01;
+  localparam logic [7:0]  STEPPING            = 8'h02;
   localparam logic [31:0] ID_VALUE            = {24'hDF0C_00, STEPPING};
 
   // Slice registers
diff --git a/tb/tb_summary_monitor.sv b/tb/tb_summary_monitor.sv
index feb54d4..268c1c6 100644
--- a/tb/tb_summary_monitor.sv
+++ b/tb/tb_summary_monitor.sv
@@ -46,6 +46,7 @@ module tb_summary_monitor
   int          advance_deadline  = -1;
 
   longint      histogram[HIST_SRAMS][INTERVALS][BINS];
+  logic [15:0] overflow          = 16'h0;
   longint      dropped_histogram[HIST_SRAMS][INTERVALS][BINS];
   bit          defined[INTERVALS];
   int          decoded_in[INTERVALS];
@@ -93,10 +94,15 @@ module tb_summary_monitor
     end
   endfunction
 
+  // hist2 counts saturate in the second stepping and set the lane's
+  // ECO_OVERFLOW bit, and the other SRAMs wrap
+  localparam longint HIST2_FULL_SCALE = 64'h0000_FFFF_FFFF_FFFF;
+
   // Core reset clears every register and count. The SRAMs keep their words,
   // but the first sweep visits after it replace those of interval 0.
   function automatic void core_reset();
     expected.delete();
+    overflow          = 16'h0;
     seen_summary      = 1'b0;
     last_summary      = -1;
     ab_select         = 1'b0;
@@ -205,6 +211,12 @@ module tb_summary_monitor
       for (int b = 0; b < BINS; b++) begin
         if (into_dropped) begin
           dropped_histogram[s][iv][b] += add[s][b];
+        end else if (s == 2) begin
+          histogram[s][iv][b] = histogram[s][iv][b] + add[s][b];
+          if (histogram[s][iv][b] > HIST2_FULL_SCALE) begin
+            histogram[s][iv][b] = HIST2_FULL_SCALE;
+            overflow[b]         = 1'b1;
+          end
         end else begin
           histogram[s][iv][b] = (histogram[s][iv][b] + add[s][b]) & 64'h0000_FFFF_FFFF_FFFF;
         end
