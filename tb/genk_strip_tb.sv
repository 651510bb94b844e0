// ----------------------------------------------------------------------
// genk_strip_tb.sv            Partition testbench at the strip's ports
// ----------------------------------------------------------------------

import genk_tb_pkg::*;

module genk_strip_tb;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pix_amb_valid;
  logic         pix_amb_first;
  logic [63:0]  pix_amb_data;
  logic [63:0]  pix_evt;
  logic [191:0] cnv_assign;
  logic         ctl_amb_open;
  logic         ctl_shot_open;
  logic         ctl_quota_load;
  logic [15:0]  ctl_quota;
  logic         ctl_cfg_write;
  logic [4:0]   ctl_cfg_addr;
  logic [15:0]  ctl_cfg_data;
  logic         ctl_snapshot;
  logic [3:0]   ctl_stat_sel;
  logic         load_valid;
  logic [2:0]   load_zone;
  logic         load_short;
  logic [23:0]  load_sum;
  logic [31:0]  stat_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  genk_strip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_amb_valid  (pix_amb_valid),
    .pix_amb_first  (pix_amb_first),
    .pix_amb_data   (pix_amb_data),
    .pix_evt        (pix_evt),
    .cnv_assign     (cnv_assign),
    .ctl_amb_open   (ctl_amb_open),
    .ctl_shot_open  (ctl_shot_open),
    .ctl_quota_load (ctl_quota_load),
    .ctl_quota      (ctl_quota),
    .ctl_cfg_write  (ctl_cfg_write),
    .ctl_cfg_addr   (ctl_cfg_addr),
    .ctl_cfg_data   (ctl_cfg_data),
    .ctl_snapshot   (ctl_snapshot),
    .ctl_stat_sel   (ctl_stat_sel),
    .load_valid     (load_valid),
    .load_zone      (load_zone),
    .load_short     (load_short),
    .load_sum       (load_sum),
    .stat_data      (stat_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Testbench state
  // ----------------------------------------------------------------------

  localparam int NO_MARK  = -1;
  localparam int WATCHDOG = 50;

  genk_strip_scoreboard board;
  genk_tb_random        random;
  string                test_name;
  int                   period_ps;
  int                   cycle;

  // Inputs of the coming cycle; strobes clear after it
  bit          next_reset;
  bit          next_valid;
  bit          next_first;
  logic [63:0] next_data;
  logic [63:0] next_evt;
  bit          next_amb_open;
  bit          next_shot_open;
  bit          next_quota_load;
  logic [15:0] next_quota;
  bit          next_cfg_write;
  logic [4:0]  next_cfg_addr;
  logic [15:0] next_cfg_data;
  bit          next_snapshot;
  int          next_stat_sel;
  bit          hold_cfg_data;
  logic [15:0] held_cfg_data;

  // The workload holds the buses outside their strobes, as the top does
  bit          quiet;

  // Pixels whose threshold the events of a run aim at
  int pixel_pool [$];

  function automatic int unsigned name_seed(string name);
    int unsigned seed;
    seed = 32'h5D3A_0001;
    for (int i = 0; i < name.len(); i++)
      seed = seed * 31 + 32'(name[i]);
    return seed;
  endfunction

  // ----------------------------------------------------------------------
  // Cycles
  // ----------------------------------------------------------------------

  always @(posedge clk)
    cycle <= cycle + 1;

  // Lane words with valid low and fields outside their strobe carry noise
  function automatic logic [63:0] lane_noise(logic [63:0] lanes);
    logic [63:0] result;
    result = lanes;
    for (int lane = 0; lane < LANES; lane++)
      if (!lanes[16*lane + 15] && !quiet)
        result[16*lane +: 16] = {1'b0, 15'(random.next())};
    return result;
  endfunction

  // Checks the outputs of this cycle, then drives and models its inputs
  task automatic tick();
    logic [63:0] lanes;
    logic [3:0]  select;
    @(negedge clk);
    board.observe(cycle, cnv_assign, load_valid, load_zone, load_short, load_sum, stat_data);

    lanes  = lane_noise(next_evt);
    select = (next_stat_sel >= 0) ? 4'(next_stat_sel) : quiet ? ctl_stat_sel : 4'(random.below(16));
    rst_n          = !next_reset;
    pix_amb_valid  = next_valid;
    pix_amb_first  = next_valid ? next_first : quiet ? 1'b0 : random.chance(30);
    pix_amb_data   = next_valid ? next_data : quiet ? pix_amb_data : {random.next(), random.next()};
    pix_evt        = lanes;
    ctl_amb_open   = next_amb_open;
    ctl_shot_open  = next_shot_open;
    ctl_quota_load = next_quota_load;
    ctl_quota      = next_quota_load ? next_quota : quiet ? ctl_quota : 16'(random.next());
    ctl_cfg_write  = next_cfg_write;
    ctl_cfg_addr   = next_cfg_write ? next_cfg_addr : quiet ? ctl_cfg_addr : 5'(random.next());
    ctl_cfg_data   = hold_cfg_data ? held_cfg_data : next_cfg_write ? next_cfg_data :
                     quiet ? ctl_cfg_data : 16'(random.next());
    ctl_snapshot   = next_snapshot;
    ctl_stat_sel   = select;

    if (next_reset)
      board.reset(cycle);
    else
      board.inputs(cycle, ctl_amb_open, ctl_shot_open, pix_amb_valid, pix_amb_first, pix_amb_data,
                   pix_evt, ctl_quota_load, ctl_quota, ctl_cfg_write, ctl_cfg_addr, ctl_cfg_data,
                   ctl_snapshot, ctl_stat_sel);

    next_reset      = 0;
    next_valid      = 0;
    next_first      = 0;
    next_data       = '0;
    next_evt        = '0;
    next_quota_load = 0;
    next_cfg_write  = 0;
    next_snapshot   = 0;
  endtask

  task automatic idle(int count);
    repeat (count)
      tick();
  endtask

  task automatic reset_for(int count);
    repeat (count) begin
      next_reset = 1;
      tick();
    end
  endtask

  task automatic power_up();
    reset_for(4);
    idle(2);
  endtask

  // ----------------------------------------------------------------------
  // Control strobes
  // ----------------------------------------------------------------------

  task automatic configure(int address, int value);
    next_cfg_write = 1;
    next_cfg_addr  = 5'(address);
    next_cfg_data  = 16'(value);
    tick();
  endtask

  task automatic set_breakpoints(logic [15:0] values [NUM_BREAKPOINTS]);
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      configure(i, int'(values[i]));
  endtask

  task automatic load_quota(int quota);
    next_quota_load = 1;
    next_quota      = 16'(quota);
    tick();
  endtask

  task automatic snapshot();
    next_snapshot = 1;
    tick();
  endtask

  // Reads every counter once the copy is complete
  task automatic read_counters();
    idle(5);
    for (int n = 0; n < 16; n++) begin
      next_stat_sel = n;
      tick();
    end
    next_stat_sel = -1;
  endtask

  // ----------------------------------------------------------------------
  // Ambient stimulus
  // ----------------------------------------------------------------------

  function automatic logic [63:0] counts(int low, int high);
    logic [63:0] result;
    for (int b = 0; b < 8; b++)
      result[8*b +: 8] = 8'(random.between(low, high));
    return result;
  endfunction

  task automatic beat(bit first, logic [63:0] data);
    next_valid = 1;
    next_first = first;
    next_data  = data;
    tick();
  endtask

  function automatic bit marked(int index, int marks [$]);
    foreach (marks[i])
      if (marks[i] == index)
        return 1;
    return 0;
  endfunction

  // Beats with first marks at the given places of the stream
  task automatic stream(int length, int marks [$], int gap_percent, int low, int high);
    for (int i = 0; i < length; i++) begin
      while (gap_percent > 0 && random.chance(gap_percent))
        tick();
      beat(marked(i, marks), counts(low, high));
    end
  endtask

  task automatic window(int length, int marks [$], int gap_percent = 0, int low = 0, int high = 255);
    next_amb_open = 1;
    tick();
    stream(length, marks, gap_percent, low, high);
    idle(2);
    next_amb_open = 0;
    idle(14);
  endtask

  task automatic refresh(int gap_percent = 0, int low = 0, int high = 255);
    window(BEATS, '{0}, gap_percent, low, high);
  endtask

  // ----------------------------------------------------------------------
  // Event stimulus
  // ----------------------------------------------------------------------

  function automatic void fill_pool(int first_pixel, int last_pixel);
    pixel_pool.delete();
    for (int x = first_pixel; x <= last_pixel; x++)
      if (board.known_threshold(x))
        pixel_pool.push_back(x);
  endfunction

  // An event whose count lies at, just below or away from its threshold
  function automatic logic [15:0] event_word();
    int pixel;
    int level;
    int count;
    pixel = pixel_pool[random.below(pixel_pool.size())];
    level = board.threshold_at(pixel);
    case (random.below(4))
      0:       count = level;
      1:       count = level - 1;
      2:       count = level + 1;
      default: count = random.below(16);
    endcase
    if (count < 0)
      count = 0;
    if (count > 15)
      count = 15;
    return {1'b1, 4'(count), 11'(pixel)};
  endfunction

  // Events on the lanes that the mask and the rate pick, for one cycle
  function automatic logic [63:0] event_lanes(int percent, logic [3:0] mask = 4'hF);
    logic [63:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && random.chance(percent))
        lanes[16*lane +: 16] = event_word();
    return lanes;
  endfunction

  task automatic shot(int length, int percent, int quota = -1, logic [3:0] mask = 4'hF);
    if (quota >= 0)
      load_quota(quota);
    next_shot_open = 1;
    for (int i = 0; i < length; i++) begin
      next_evt = event_lanes(percent, mask);
      tick();
    end
    next_shot_open = 0;
  endtask

  // ----------------------------------------------------------------------
  // Run: sustained workload
  // ----------------------------------------------------------------------

  task automatic test_workload();
    logic [15:0] spread [NUM_BREAKPOINTS];
    int          first_cycle;
    int          shots;

    quiet = 1;
    power_up();
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      spread[i] = 16'(16'h0800 + 16'h0C00 * i);
    set_breakpoints(spread);
    idle(2);

    first_cycle = cycle;
    refresh(0, 8, 200);
    idle(4);
    fill_pool(0, PIXELS - 1);

    // Eight shots of four events a cycle, as the sequencer paces them
    shots = 8;
    for (int i = 0; i < shots; i++) begin
      load_quota(16'hFFFF);
      tick();
      shot(RESET_SHOT_LEN, 100);
      idle(2);
    end
    idle(12);

    snapshot();
    read_counters();

    $display("FIGURE cycles %0d", cycle - first_cycle);
    $display("FIGURE events_per_cycle %0.2f", real'(board.checked_events) / real'(board.window_cycles));
    $display("FIGURE event_latency_cycles %0d", board.latency_max);
    $display("FIGURE conversion_interval_cycles %0d", board.interval_min);
    $display("FIGURE mean_conversion_interval_cycles %0.2f",
             real'(board.interval_sum) / real'(board.interval_count));
    $display("FIGURE assignments %0d", board.assignments);
    $display("FIGURE assignments_per_cycle %0.3f", real'(board.assignments) / real'(board.window_cycles));
    if (board.latency_min != EVENT_LATENCY || board.latency_max != EVENT_LATENCY)
      board.fail($sformatf("event to assignment %0d to %0d cycles, expected %0d", board.latency_min,
                           board.latency_max, EVENT_LATENCY));
    if (board.interval_min != CONVERT_CYCLES)
      board.fail($sformatf("shortest conversion interval %0d cycles, expected %0d", board.interval_min,
                           CONVERT_CYCLES));
  endtask

  // ----------------------------------------------------------------------
  // Run: breakpoint table and shift
  // ----------------------------------------------------------------------

  // Events at every pixel of the last beats refreshed, spaced so that no
  // lane runs out of converters
  task automatic probe_thresholds(int pixels);
    fill_pool(0, PIXELS - 1);
    load_quota(16'hFFFF);
    next_shot_open = 1;
    for (int i = 0; i < pixels; i++) begin
      next_evt = (i % 5 == 0) ? event_lanes(100) : '0;
      tick();
    end
    next_shot_open = 0;
    idle(6);
  endtask

  task automatic test_thresholds();
    logic [15:0] values [NUM_BREAKPOINTS];

    // Written in the first cycle after reset and used by the beat after it
    reset_for(3);
    next_amb_open = 1;
    configure(0, 0);
    configure(1, 16'h0100);
    stream(BEATS, '{0}, 0, 0, 255);
    idle(2);
    next_amb_open = 0;
    idle(12);
    probe_thresholds(200);

    // Every breakpoint at the bottom, then at the top of its range
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      values[i] = 16'h0000;
    set_breakpoints(values);
    refresh(10, 0, 255);
    probe_thresholds(150);
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      values[i] = (i % 2) ? 16'hFFFF : 16'hFF00;
    set_breakpoints(values);
    refresh(0, 250, 255);
    probe_thresholds(150);

    // Unsorted table with entries equal to reachable means
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      values[i] = {8'(random.below(256)), (i % 3 == 0) ? 8'h00 : 8'(random.below(256))};
    values[3]  = 16'h8000;
    values[4]  = 16'h8000;
    values[9]  = 16'h0001;
    values[14] = 16'hFEFF;
    set_breakpoints(values);
    refresh(0, 0, 255);
    probe_thresholds(150);

    // Writes to the addresses above the shift change nothing
    for (int address = 16; address < 32; address++)
      configure(address, int'(random.next()));

    // Every shift, each on a refresh that starts from the last one's means
    for (int value = 0; value < 8; value++) begin
      configure(15, {13'(random.next()), 3'(value)});
      refresh(value == 3 ? 20 : 0, (value % 2) ? 0 : 100, (value % 2) ? 255 : 140);
    end
    probe_thresholds(150);

    // A write in cycle w is used by the beat of cycle w + 1
    next_amb_open = 1;
    tick();
    stream(40, '{0}, 0, 0, 255);
    idle(8);
    configure(15, 0);
    configure(2, 16'h4000);
    stream(40, '{NO_MARK}, 0, 0, 255);
    idle(8);
    configure(15, 7);
    stream(BEATS - 80, '{NO_MARK}, 0, 0, 255);
    // The last beat's thresholds are seen by an event five cycles later
    next_amb_open = 0;
    idle(4);
    load_quota(16'hFFFF);
    next_shot_open = 1;
    for (int b = 0; b < 4; b++)
      next_evt[16*b +: 16] = {1'b1, 4'(board.threshold_at(8 * (BEATS - 1) + 2 * b)), 11'(8 * (BEATS - 1) + 2 * b)};
    tick();
    for (int b = 0; b < 4; b++)
      next_evt[16*b +: 16] = {1'b1, 4'(board.threshold_at(8 * (BEATS - 1) + 2 * b + 1) - 1),
                              11'(8 * (BEATS - 1) + 2 * b + 1)};
    tick();
    next_shot_open = 0;
    idle(12);
    snapshot();
    read_counters();
  endtask

  // ----------------------------------------------------------------------
  // Run: quota, rotation and the grant loop
  // ----------------------------------------------------------------------

  task automatic test_allocation();
    logic [15:0] values [NUM_BREAKPOINTS];

    power_up();
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      values[i] = 16'(16'h1000 * i + 16'h0400);
    set_breakpoints(values);
    refresh(0, 0, 255);
    idle(4);
    fill_pool(0, PIXELS - 1);

    // Every quota from none to above one cycle's lanes, all four lanes
    // qualified in each cycle
    for (int quota = 0; quota <= 9; quota++) begin
      load_quota(quota);
      next_shot_open = 1;
      for (int i = 0; i < 30; i++) begin
        for (int lane = 0; lane < LANES; lane++)
          next_evt[16*lane +: 16] = {1'b1, 4'hF, 11'(pixel_pool[random.below(pixel_pool.size())])};
        tick();
      end
      next_shot_open = 0;
      idle(22);
    end

    // Reload within a shot, in the cycle of a grant and back to back
    load_quota(3);
    next_shot_open = 1;
    for (int i = 0; i < 120; i++) begin
      if (i % 7 == 3 || i == 50 || i == 51) begin
        next_quota_load = 1;
        next_quota      = 16'(random.below(6));
      end
      next_evt = event_lanes(70);
      tick();
    end
    next_shot_open = 0;
    idle(22);

    // Quota loads outside the window, and windows of one cycle
    for (int i = 0; i < 12; i++) begin
      load_quota(random.below(5));
      idle(random.below(3));
      next_shot_open = 1;
      next_evt       = event_lanes(100);
      tick();
      next_shot_open = 0;
      next_evt       = event_lanes(50);
      tick();
      idle(random.below(25));
    end

    // Lanes alone and in pairs, with the converters saturated
    for (int mask = 1; mask < 16; mask++) begin
      shot(30 + random.below(20), 30 + 5 * mask, 16'hFFFF, 4'(mask));
      next_evt = event_lanes(60);
      idle(1 + random.below(20));
    end

    // A long shot with a large quota that runs out, and events outside
    shot(300, 90, 700);
    for (int i = 0; i < 40; i++) begin
      next_evt = event_lanes(80);
      tick();
    end
    idle(22);
    snapshot();
    read_counters();
  endtask

  // ----------------------------------------------------------------------
  // Run: short and complete refreshes
  // ----------------------------------------------------------------------

  task automatic test_shorts();
    int ends [$] = '{1, 2, 31, 32, 33, 63, 64, 95, 96, 127, 128, 150, 191, 192, 200, 223, 224, 250, 255};

    power_up();

    // A first refresh ended short keeps the first-refresh flag
    window(100, '{0});
    snapshot();
    read_counters();
    window(BEATS, '{0}, 5, 0, 255);

    // One refresh ended by a first mark, the next one by the window
    foreach (ends[i])
      window(ends[i] + 40, '{0, ends[i]});

    // The window closes on a refresh of each length
    foreach (ends[i])
      window(ends[i], '{0});
    snapshot();
    read_counters();

    // First marks one to four beats apart, at odd and even beats
    window(120, '{0, 40, 41, 43, 46, 50, 51, 52, 96, 98});
    window(200, '{0, 31, 32, 63, 64, 66, 127, 131, 190, 191});
    window(100, '{0, 1, 2, 3, 4, 5, 6, 7, 8}, 30);
    window(160, '{0, 29, 33, 34, 37, 38, 39, 95, 97, 99}, 25);
    window(80, '{0, 3, 7, 12, 18, 25, 33, 42, 52, 63, 75}, 10);
    window(90, '{0, 32, 36, 40, 44, 48, 52, 56}, 0);

    // Beats before the first mark and after the last beat are dropped
    window(60, '{NO_MARK});
    window(BEATS + 20, '{10});
    window(BEATS, '{0}, 40, 0, 255);
    next_amb_open = 1;
    tick();
    next_amb_open = 0;
    tick();
    next_amb_open = 1;
    stream(BEATS, '{0, 200}, 0, 0, 255);
    next_amb_open = 0;
    stream(3, '{0, 1}, 0, 0, 255);
    idle(14);
    snapshot();
    read_counters();
  endtask

  // ----------------------------------------------------------------------
  // Run: resets alone, in traffic and at their shortest
  // ----------------------------------------------------------------------

  task automatic test_resets();
    power_up();
    refresh(0, 0, 255);
    idle(4);
    fill_pool(0, PIXELS - 1);

    for (int offset = 0; offset < 8; offset++) begin
      // One-cycle reset in the window with quota left, while grants are
      // in flight and every converter is busy
      shot(3 + offset, 100, 1000);
      next_reset     = 1;
      next_shot_open = 1;
      tick();
      // No quota load after the reset, so every qualified event is refused
      shot(30, 100);
      idle(6);
      snapshot();
      read_counters();
      shot(40, 60, 5 + offset);
      idle(22);
    end

    // The first cycle after a reset: quota load, event, configuration
    // write, snapshot and first mark
    reset_for(1);
    load_quota(2);
    shot(10, 100);
    idle(22);
    reset_for(2);
    next_shot_open = 1;
    next_evt       = event_lanes(100);
    tick();
    next_shot_open = 0;
    idle(4);
    snapshot();
    read_counters();
    reset_for(1);
    snapshot();
    read_counters();
    reset_for(1);
    configure(15, 0);
    next_amb_open = 1;
    stream(BEATS, '{0}, 0, 0, 255);
    next_amb_open = 0;
    idle(16);
    fill_pool(0, PIXELS - 1);
    next_amb_open = 1;
    reset_for(1);
    stream(BEATS, '{0}, 0, 0, 255);
    next_amb_open = 0;
    idle(16);

    // Resets in a refresh, with zone reports and short reports pending
    for (int length = 1; length <= 4; length++) begin
      next_amb_open = 1;
      tick();
      stream(60 + 3 * length, '{0}, 0, 0, 255);
      reset_for(length);
      stream(30, '{NO_MARK}, 0, 0, 255);
      next_amb_open = 0;
      idle(16);
      window(70 + length, '{0, 65});
      next_amb_open = 1;
      tick();
      stream(40, '{0}, 0, 0, 255);
      next_amb_open = 0;
      idle(4 + length);
      reset_for(length);
      idle(16);
    end

    // Reset during a snapshot and at the specified minimum length
    refresh(0, 0, 255);
    shot(50, 80, 40);
    snapshot();
    idle(2);
    reset_for(1);
    read_counters();
    refresh(10, 0, 255);
    shot(20, 100, 30);
    reset_for(36);
    shot(20, 100);
    idle(6);
    snapshot();
    read_counters();
    refresh(0, 0, 255);
    fill_pool(0, PIXELS - 1);
    shot(40, 100, 60);
    idle(22);
  endtask

  // ----------------------------------------------------------------------
  // Run: status counters and snapshots
  // ----------------------------------------------------------------------

  task automatic test_status();
    power_up();
    snapshot();
    read_counters();
    refresh(0, 0, 255);
    fill_pool(0, PIXELS - 1);

    // Snapshots in traffic, alone and back to back
    load_quota(200);
    next_shot_open = 1;
    for (int i = 0; i < 200; i++) begin
      next_evt      = event_lanes(70);
      next_snapshot = (i % 23 == 5) || (i > 100 && i < 104) || (i == 150) || (i == 152);
      tick();
    end
    next_shot_open = 0;
    for (int i = 0; i < 60; i++) begin
      next_evt      = event_lanes(40);
      next_snapshot = random.chance(20);
      tick();
    end
    read_counters();

    // Beats counted with snapshots among them
    next_amb_open = 1;
    for (int i = 0; i < 40; i++) begin
      next_valid    = random.chance(70);
      next_first    = (i == 10) || (i == 30);
      next_data     = counts(0, 255);
      next_snapshot = random.chance(15);
      tick();
    end
    next_amb_open = 0;
    for (int i = 0; i < 20; i++) begin
      next_valid    = random.chance(50);
      next_snapshot = random.chance(15);
      tick();
    end
    idle(14);
    read_counters();
  endtask

  // ----------------------------------------------------------------------
  // Run: test mode with every clock gate open
  // ----------------------------------------------------------------------

  task automatic test_test_mode();
    logic [15:0] buses [5] = '{16'h6A02, 16'h7C05, 16'h5507, 16'h8000, 16'h6F01};

    reset_for(2);
    test_mode       = 1'b1;
    board.test_mode = 1;
    hold_cfg_data   = 1;
    held_cfg_data   = buses[0];
    reset_for(2);
    idle(2);

    // Each bus value is every breakpoint and the shift
    refresh(0, 60, 160);
    fill_pool(0, PIXELS - 1);
    shot(120, 80, 60);
    idle(10);
    for (int i = 1; i < 5; i++) begin
      held_cfg_data = buses[i];
      idle(2);
      if (i == 2)
        window(150, '{0, 70, 71, 90}, 40, 60, 200);
      refresh(20 * i, 40 + 10 * i, 180);
      fill_pool(0, PIXELS - 1);
      shot(100, 70, 16'hFFFF);
      idle(10);
    end

    // Back to functional operation under reset
    next_reset = 1;
    tick();
    test_mode       = 1'b0;
    board.test_mode = 0;
    hold_cfg_data   = 0;
    reset_for(2);
    refresh(0, 0, 255);
    shot(40, 80, 100);
    idle(10);
    snapshot();
    read_counters();
  endtask

  // ----------------------------------------------------------------------
  // Run selection and end of run
  // ----------------------------------------------------------------------

  initial begin
    real period_ns;

    $assertoff;
    clk            = 1'b0;
    rst_n          = 1'b0;
    pix_amb_valid  = 1'b0;
    pix_amb_first  = 1'b0;
    pix_amb_data   = '0;
    pix_evt        = '0;
    ctl_amb_open   = 1'b0;
    ctl_shot_open  = 1'b0;
    ctl_quota_load = 1'b0;
    ctl_quota      = '0;
    ctl_cfg_write  = 1'b0;
    ctl_cfg_addr   = '0;
    ctl_cfg_data   = '0;
    ctl_snapshot   = 1'b0;
    ctl_stat_sel   = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    cycle          = 0;

    next_reset      = 0;
    next_valid      = 0;
    next_first      = 0;
    next_data       = '0;
    next_evt        = '0;
    next_amb_open   = 0;
    next_shot_open  = 0;
    next_quota_load = 0;
    next_quota      = '0;
    next_cfg_write  = 0;
    next_cfg_addr   = '0;
    next_cfg_data   = '0;
    next_snapshot   = 0;
    next_stat_sel   = -1;
    hold_cfg_data   = 0;
    held_cfg_data   = '0;
    quiet           = 0;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random = new(name_seed(test_name));
    board  = new();

    fork
      forever begin
        #((period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #(WATCHDOG * 1us);
        board.fail($sformatf("watchdog: run still going after %0d us", WATCHDOG));
        $display("BENCH FAIL");
        $error("genk_strip_tb: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "thresholds":  test_thresholds();
      "allocation":  test_allocation();
      "shorts":      test_shorts();
      "resets":      test_resets();
      "status":      test_status();
      "test_mode":   test_test_mode();
      default:    board.fail($sformatf("unknown run %s", test_name));
    endcase
    idle(16);
    if (!board.drained())
      board.fail("reports or snapshots still due at the end of the run");

    $display("%s: %0d cycles, %0d assignments, %0d full and %0d short reports, %0d status reads checked",
             test_name, cycle, board.assignments, board.full_reports, board.short_reports,
             board.stat_checks);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", board.errors);
      $error("genk_strip_tb: %0d errors", board.errors);
    end
    $finish;
  end

endmodule
