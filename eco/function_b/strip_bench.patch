# ----------------------------------------------------------------------
# strip_bench.patch            Function B in the partition testbench
# ----------------------------------------------------------------------

--- a/designs/genk_strip.json
+++ b/designs/genk_strip.json
@@ -46,7 +46,8 @@
       "+test=shorts",
       "+test=resets",
       "+test=status",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=zero_counts"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/genk_strip_scoreboard.sv
+++ b/tb/genk_strip_scoreboard.sv
@@ -127,6 +127,15 @@
   longint checked_events;
   int     window_cycles;
   int     zero_checks;
+  int     zero_counts;
+  int     zero_lanes [LANES];
+  int     zero_at_zero;
+  int     zero_above_zero;
+  int     zero_beside_grant;
+  int     zero_at_quota_end;
+  int     zero_on_busy_lane;
+
+  logic [31:0] read_back [COUNTERS];
 
   // ----------------------------------------------------------------------
   // Construction and reset
@@ -151,6 +160,16 @@
     checked_events = 0;
     window_cycles  = 0;
     zero_checks    = 0;
+    zero_counts       = 0;
+    zero_at_zero      = 0;
+    zero_above_zero   = 0;
+    zero_beside_grant = 0;
+    zero_at_quota_end = 0;
+    zero_on_busy_lane = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      zero_lanes[lane] = 0;
+    for (int n = 0; n < COUNTERS; n++)
+      read_back[n] = '0;
     for (int x = 0; x < PIXELS; x++) begin
       means[x]           = '0;
       mean_known[x]      = 0;
@@ -366,8 +385,12 @@
   function logic [191:0] allocate(int c, bit shot_open, logic [63:0] lanes);
     logic [191:0] words;
     bit           granted_any;
+    bit           quota_out;
+    int           zeros;
     words       = '0;
     granted_any = 0;
+    quota_out   = 0;
+    zeros       = 0;
     if (shot_open)
       window_cycles++;
     for (int step = 0; step < LANES; step++) begin
@@ -388,6 +411,21 @@
         bench_fault("event in a shot window while thresholds are written");
       count(STAT_CHECKED);
       checked_events++;
+      // Function B: a count of 0 is checked but never qualified, so its
+      // pixel's threshold does not matter
+      if (word[14:11] == 4'd0) begin
+        zero_counts++;
+        zero_lanes[lane]++;
+        zeros++;
+        if (threshold_known[pixel] && c >= threshold_from[pixel])
+          if (threshold[pixel] == 0)
+            zero_at_zero++;
+          else
+            zero_above_zero++;
+        if (busy_in_lane(c, lane) == LANE_CONVERTERS)
+          zero_on_busy_lane++;
+        continue;
+      end
       if (int'(word[14:11]) < threshold_seen(c, pixel))
         continue;
       count(STAT_QUALIFIED);
@@ -404,12 +442,17 @@
         words[12*free +: 12] = {1'b1, word[10:0]};
         grant_cycle[free]    = c;
         granted_any          = 1;
+        quota_out            = remaining == 0;
       end else begin
         count(STAT_QUOTA);
       end
     end
     if (granted_any)
       rotation = (rotation + 1) % LANES;
+    if (granted_any)
+      zero_beside_grant += zeros;
+    if (quota_out)
+      zero_at_quota_end += zeros;
     return words;
   endfunction
 
@@ -496,6 +539,7 @@
       return;
     end
     settle_copies(t);
+    read_back[select] = data;
     matched = copies[select] === data;
     foreach (snapshots[i])
       if (snapshots[i].cycle < t && snapshots[i].values[select] === data)
--- a/tb/genk_strip_tb.sv
+++ b/tb/genk_strip_tb.sv
@@ -595,6 +595,8 @@
   // ----------------------------------------------------------------------
 
   task automatic test_resets();
+    logic [15:0] values [NUM_BREAKPOINTS];
+
     power_up();
     refresh(0, 0, 255);
     idle(4);
@@ -683,6 +685,20 @@
     fill_pool(0, PIXELS - 1);
     shot(40, 100, 60);
     idle(22);
+
+    // Breakpoints written before a reset are 0xFFFF after it. With every
+    // other one written to 0 again, one that kept its old value would raise
+    // the threshold of every pixel by one.
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int i = 0; i < NUM_BREAKPOINTS; i++)
+        values[i] = 16'h0000;
+      set_breakpoints(values);
+      reset_for(1);
+      for (int i = parity; i < NUM_BREAKPOINTS; i += 2)
+        configure(i, 0);
+      refresh(0, 0, 255);
+      probe_thresholds(150);
+    end
   endtask
 
   // ----------------------------------------------------------------------
@@ -777,6 +793,185 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run: events with a count of 0
+  // ----------------------------------------------------------------------
+
+  // Pixels at threshold 0 and above it
+  int dark_pool [$];
+  int lit_pool  [$];
+
+  function automatic void split_pools();
+    dark_pool.delete();
+    lit_pool.delete();
+    for (int x = 0; x < PIXELS; x++)
+      if (board.known_threshold(x)) begin
+        if (board.threshold_at(x) == 0)
+          dark_pool.push_back(x);
+        else
+          lit_pool.push_back(x);
+      end
+    if (dark_pool.size() == 0 || lit_pool.size() == 0)
+      board.bench_fault($sformatf("%0d pixels at threshold 0 and %0d above it", dark_pool.size(),
+                                  lit_pool.size()));
+  endfunction
+
+  function automatic int dark_pixel();
+    return dark_pool[random.below(dark_pool.size())];
+  endfunction
+
+  function automatic int lit_pixel();
+    return lit_pool[random.below(lit_pool.size())];
+  endfunction
+
+  // Lane word for one letter: 0 a count of 0 at threshold 0, o a count of 0
+  // above threshold 0, q count 15, b one count below a threshold above 0,
+  // - no event
+  function automatic logic [15:0] letter_word(byte letter);
+    int pixel;
+    case (letter)
+      "0": return {1'b1, 4'd0, 11'(dark_pixel())};
+      "o": return {1'b1, 4'd0, 11'(lit_pixel())};
+      "q": return {1'b1, 4'd15, 11'(random.chance(50) ? dark_pixel() : lit_pixel())};
+      "b": begin
+        pixel = lit_pixel();
+        return {1'b1, 4'(board.threshold_at(pixel) - 1), 11'(pixel)};
+      end
+      default: return '0;
+    endcase
+  endfunction
+
+  // One cycle for each word of four letters, lane 0 first, words separated
+  // by spaces
+  task automatic lanes(string cycles);
+    next_shot_open = 1;
+    for (int i = 0; i + LANES <= cycles.len(); i += LANES + 1) begin
+      for (int lane = 0; lane < LANES; lane++)
+        next_evt[16*lane +: 16] = letter_word(cycles[i + lane]);
+      tick();
+    end
+    next_shot_open = 0;
+  endtask
+
+  function automatic string with_lane(string word, int lane, byte letter);
+    byte letters [LANES];
+    for (int i = 0; i < LANES; i++)
+      letters[i] = (i == lane) ? letter : word[i];
+    return $sformatf("%c%c%c%c", letters[0], letters[1], letters[2], letters[3]);
+  endfunction
+
+  // Each lane's count of 0 at the quota's end, the other lanes granted
+  // ahead of it or dropped behind it
+  task automatic quota_ends(byte zero_letter);
+    string cycle;
+    for (int lane = 0; lane < LANES; lane++) begin
+      cycle = with_lane("qqqq", lane, zero_letter);
+      load_quota(2);
+      lanes(cycle);
+      idle(2);
+      load_quota(3);
+      lanes({"qqqq ", cycle});
+      idle(20);
+    end
+  endtask
+
+  // Each lane's converters all busy, then a count of 0 on that lane beside
+  // grants on the others
+  task automatic busy_lanes(byte zero_letter);
+    string fill;
+    string zero;
+    load_quota(100);
+    for (int lane = 0; lane < LANES; lane++) begin
+      fill = with_lane("----", lane, "q");
+      zero = with_lane("qqqq", lane, zero_letter);
+      lanes({fill, " ", fill, " ", fill, " ", fill, " ", zero, " ", fill});
+      idle(20);
+    end
+  endtask
+
+  task automatic check_counter_sum(string what);
+    snapshot();
+    read_counters();
+    if (board.read_back[STAT_QUALIFIED] !== board.read_back[STAT_GRANTED] + board.read_back[STAT_BUSY] +
+                                           board.read_back[STAT_QUOTA])
+      board.fail($sformatf("%s: qualified %0d but granted %0d, busy %0d, quota %0d", what,
+                           board.read_back[STAT_QUALIFIED], board.read_back[STAT_GRANTED],
+                           board.read_back[STAT_BUSY], board.read_back[STAT_QUOTA]));
+    if (board.read_back[STAT_CHECKED] - board.read_back[STAT_QUALIFIED] < 32'(board.zero_counts))
+      board.fail($sformatf("%s: %0d checked and %0d qualified with %0d counts of 0", what,
+                           board.read_back[STAT_CHECKED], board.read_back[STAT_QUALIFIED], board.zero_counts));
+  endtask
+
+  task automatic test_zero_counts();
+    logic [15:0] values [NUM_BREAKPOINTS];
+
+    // Reset breakpoints, so every threshold is 0
+    power_up();
+    refresh(0, 0, 255);
+    fill_pool(0, PIXELS - 1);
+    dark_pool = pixel_pool;
+    lit_pool  = pixel_pool;
+
+    load_quota(40);
+    lanes("0qqq q0qq qq0q qqq0 0000 qqqq 0000 q0q0 0q0q");
+    idle(22);
+    quota_ends("0");
+    busy_lanes("0");
+    load_quota(0);
+    lanes("0000 q0q0");
+    idle(22);
+    check_counter_sum("reset breakpoints");
+
+    // Thresholds from 0 to 15, 0 only where the mean is below 0x0400
+    for (int i = 0; i < NUM_BREAKPOINTS; i++)
+      values[i] = 16'(16'h1000 * i + 16'h0400);
+    set_breakpoints(values);
+    refresh(0, 0, 255);
+    split_pools();
+    load_quota(60);
+    lanes("o0qb bo0q qbo0 0qbo oooo 0000 qqqq b0o- -qo0");
+    idle(22);
+    quota_ends("o");
+    quota_ends("0");
+    busy_lanes("o");
+    check_counter_sum("thresholds above 0");
+
+    // Test mode, with every breakpoint at 0xFFFF from the held bus
+    reset_for(2);
+    test_mode       = 1'b1;
+    board.test_mode = 1;
+    hold_cfg_data   = 1;
+    held_cfg_data   = 16'hFFFF;
+    reset_for(2);
+    idle(2);
+    refresh(0, 0, 255);
+    fill_pool(0, PIXELS - 1);
+    dark_pool = pixel_pool;
+    lit_pool  = pixel_pool;
+    load_quota(20);
+    lanes("0qqq q0qq qq0q qqq0 0000 qqqq");
+    idle(22);
+    quota_ends("0");
+    read_counters();
+    next_reset = 1;
+    tick();
+    test_mode       = 1'b0;
+    board.test_mode = 0;
+    hold_cfg_data   = 0;
+    reset_for(2);
+
+    $display("zero counts: %0d (lanes %0d %0d %0d %0d), %0d at threshold 0, %0d above, %0d beside grants, %0d at the quota's end, %0d on busy lanes",
+             board.zero_counts, board.zero_lanes[0], board.zero_lanes[1], board.zero_lanes[2], board.zero_lanes[3],
+             board.zero_at_zero, board.zero_above_zero, board.zero_beside_grant, board.zero_at_quota_end,
+             board.zero_on_busy_lane);
+    for (int lane = 0; lane < LANES; lane++)
+      if (board.zero_lanes[lane] == 0)
+        board.bench_fault($sformatf("no count of 0 on lane %0d", lane));
+    if (board.zero_at_zero == 0 || board.zero_above_zero == 0 || board.zero_beside_grant == 0 ||
+        board.zero_at_quota_end == 0 || board.zero_on_busy_lane == 0)
+      board.bench_fault("a case of counts of 0 was not reached");
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run selection and end of run
   // ----------------------------------------------------------------------
 
@@ -852,6 +1047,7 @@
       "resets":      test_resets();
       "status":      test_status();
       "test_mode":   test_test_mode();
+      "zero_counts": test_zero_counts();
       default:    board.fail($sformatf("unknown run %s", test_name));
     endcase
     idle(16);
