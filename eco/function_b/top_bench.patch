# ----------------------------------------------------------------------
# top_bench.patch              Function B in the top testbench
# ----------------------------------------------------------------------

--- a/tb/genk_tb_pkg.sv
+++ b/tb/genk_tb_pkg.sv
@@ -56,7 +56,7 @@
   localparam logic [15:0] REG_PART_QUOTA   = 16'h0048;
   localparam logic [15:0] REG_STAT         = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4754_010F;
+  localparam logic [31:0] ID_VALUE          = 32'h4754_020F;
   localparam logic [15:0] RESET_BREAKPOINT  = 16'hFFFF;
   localparam logic [15:0] RESET_QUOTA       = 16'hFFFF;
   localparam logic [26:0] RESET_LEVEL       = 27'h7FF_FFFF;
@@ -84,7 +84,11 @@
   // Case tables
   // ----------------------------------------------------------------------
 
+`ifdef GENK_CASE_FOLDER
+  localparam string CASE_FOLDER         = `GENK_CASE_FOLDER;
+`else
   localparam string CASE_FOLDER         = "tests/cases/";
+`endif
   localparam int    MEAN_STEP_ROWS      = 640;
   localparam int    APPROACH_ROWS       = 16;
   localparam int    BREAKPOINT_SETS     = 6;
--- a/tb/genk_tb_scoreboard.sv
+++ b/tb/genk_tb_scoreboard.sv
@@ -190,6 +190,15 @@
   int     grant_window      [STRIPS][CONVERTERS];
   int     lane_break        [STRIPS][LANES];
 
+  // Events with a count of 0, by the case they met
+  int     zero_counts;
+  int     zero_lanes        [LANES];
+  int     zero_at_zero;
+  int     zero_above_zero;
+  int     zero_beside_grant;
+  int     zero_at_quota_end;
+  int     zero_on_busy_lane;
+
   // Snapshot
   bit          snapshot_recording;
   int          history_count;
@@ -228,6 +237,14 @@
     interval_sum        = 0;
     interval_count      = 0;
     shot_window_cycles  = 0;
+    zero_counts         = 0;
+    zero_at_zero        = 0;
+    zero_above_zero     = 0;
+    zero_beside_grant   = 0;
+    zero_at_quota_end   = 0;
+    zero_on_busy_lane   = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      zero_lanes[lane] = 0;
     window_index        = 0;
     frames_finished     = 0;
     frames_complete     = 0;
@@ -1074,7 +1091,12 @@
 
   function void allocate(int p, int c, bit shot_open, logic [63:0] lanes);
     bit granted_any;
+    bit quota_out;
+    int zeros;
+    int busy;
     granted_any = 0;
+    quota_out   = 0;
+    zeros       = 0;
     for (int lane = 0; lane < LANES; lane++) begin
       last_outcome[p][lane]   = OUTCOME_NONE;
       last_converter[p][lane] = 0;
@@ -1097,6 +1119,26 @@
         continue;
       end
       counters[p][STAT_CHECKED]++;
+      // Function B: a count of 0 is checked but never qualified, so its
+      // pixel's threshold does not matter
+      if (word[14:11] == 4'd0) begin
+        lane_break[p][lane] = c;
+        zero_counts++;
+        zero_lanes[lane]++;
+        zeros++;
+        if (known[p][address])
+          if (thresholds[p][address] == 0)
+            zero_at_zero++;
+          else
+            zero_above_zero++;
+        busy = 0;
+        for (int k = lane * LANE_CONVERTERS; k < (lane + 1) * LANE_CONVERTERS; k++)
+          if (busy_until[p][k] > c)
+            busy++;
+        if (busy == LANE_CONVERTERS)
+          zero_on_busy_lane++;
+        continue;
+      end
       if (!known[p][address])
         bench_fault($sformatf("event on partition %0d pixel %0d whose threshold is unpredictable",
                               p, address));
@@ -1115,6 +1157,7 @@
       end else if (remaining[p] > 0) begin
         busy_until[p][free] = c + CONVERT_CYCLES;
         remaining[p]--;
+        quota_out = remaining[p] == 0;
         counters[p][STAT_GRANTED]++;
         next_vector[192*p + 12*free +: 12] = {1'b1, word[10:0]};
         grant_event_cycle[p][free] = c;
@@ -1129,6 +1172,10 @@
     end
     if (granted_any)
       rotation[p] = (rotation[p] + 1) % LANES;
+    if (granted_any)
+      zero_beside_grant += zeros;
+    if (quota_out)
+      zero_at_quota_end += zeros;
   endfunction
 
   function void inputs(int c, logic [7:0] amb_valid, logic [7:0] amb_first,
--- a/tb/genk_tb.sv
+++ b/tb/genk_tb.sv
@@ -752,8 +752,66 @@
     run_frames(2);
     read_schedule();
     snapshot_all("allocation");
+
+    // Counts of 0 at the reset breakpoints' threshold 0, then with every
+    // breakpoint at 0x3000, where the even partitions' pixels (mean 0x0A00)
+    // stay at threshold 0 and the odd ones' (mean 0x6400) rise to 15
+    write_reg(REG_SHOT_LEN, 12);
+    for (int q = 0; q < QUOTA_ENTRIES; q++)
+      write_reg(REG_QUOTA_TABLE + 16'(q), 32'd6);
+    zero_count_probes();
+    run_frames(1);
+    snapshot_all("counts of 0 at threshold 0");
+    for (int i = 0; i < NUM_BREAKPOINTS; i++)
+      write_reg(REG_BREAKPOINT + 16'(i), 32'h3000);
+    run_frames(1);
+    snapshot_all("counts of 0 above threshold 0");
+    check_zero_counts();
   endtask
 
+  // Lane word for one letter: 0 a count of 0, q count 15, - no event
+  function automatic logic [15:0] probe_word(byte letter, int p, int offset, int lane);
+    logic [10:0] address;
+    address = 11'(256 * lane + 16 * p + offset);
+    case (letter)
+      "0":     return {1'b1, 4'd0, address};
+      "q":     return {1'b1, 4'd15, address};
+      default: return '0;
+    endcase
+  endfunction
+
+  // Every partition's shots, from a quota of 6: lane p % 4 fills its four
+  // converters, then meets the quota's end at a count of 0 with its
+  // converters busy, while the other lanes are granted and dropped
+  function automatic void zero_count_probes();
+    string cycles [12] = '{"0000", "q---", "q---", "q---", "q---", "0qqq", "q0qq", "0000",
+                           "0q0q", "q0q0", "qqqq", "----"};
+    for (int p = 0; p < STRIPS; p++) begin
+      readout.event_mode[p] = genk_tb_readout::EVENTS_PROBE;
+      for (int o = 0; o < genk_tb_readout::PROBE_CYCLES; o++)
+        for (int lane = 0; lane < LANES; lane++) begin
+          byte letter;
+          letter = "-";
+          if (o < 12)
+            letter = cycles[o][(lane - p % LANES + LANES) % LANES];
+          readout.probe[p][o][lane] = probe_word(letter, p, o, lane);
+        end
+    end
+  endfunction
+
+  function automatic void check_zero_counts();
+    $display("zero counts: %0d (lanes %0d %0d %0d %0d), %0d at threshold 0, %0d above, %0d beside grants, %0d at the quota's end, %0d on busy lanes",
+             scoreboard.zero_counts, scoreboard.zero_lanes[0], scoreboard.zero_lanes[1], scoreboard.zero_lanes[2],
+             scoreboard.zero_lanes[3], scoreboard.zero_at_zero, scoreboard.zero_above_zero,
+             scoreboard.zero_beside_grant, scoreboard.zero_at_quota_end, scoreboard.zero_on_busy_lane);
+    for (int lane = 0; lane < LANES; lane++)
+      if (scoreboard.zero_lanes[lane] == 0)
+        scoreboard.bench_fault($sformatf("no count of 0 on lane %0d", lane));
+    if (scoreboard.zero_at_zero == 0 || scoreboard.zero_above_zero == 0 || scoreboard.zero_beside_grant == 0 ||
+        scoreboard.zero_at_quota_end == 0 || scoreboard.zero_on_busy_lane == 0)
+      scoreboard.bench_fault("a case of counts of 0 was not reached");
+  endfunction
+
   // ----------------------------------------------------------------------
   // Run: running mean
   // ----------------------------------------------------------------------
