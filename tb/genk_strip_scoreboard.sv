// ----------------------------------------------------------------------
// genk_strip_scoreboard.sv    Partition model and output checks
// ----------------------------------------------------------------------

import genk_tb_pkg::*;

class genk_strip_scoreboard;

  typedef struct {
    int          zone;
    int          earliest;
    int          latest;
    logic [23:0] sum;
    bit          sum_known;
  } full_report_t;

  typedef struct {
    int zone;
    int ended;
  } short_need_t;

  typedef struct {
    int          cycle;
    logic [31:0] values [COUNTERS];
  } snapshot_t;

  localparam int NEVER          = 32'h3FFF_FFFF;
  localparam int FULL_LATENCY   = 8;
  localparam int SHORT_LATENCY  = 12;
  localparam int SNAPSHOT_READY = 5;
  localparam int STAT_LATENCY   = 2;
  localparam int THRESHOLD_SEEN = 5;
  localparam int LIVE_LAG       = 8;
  localparam int HISTORY        = 16;
  localparam int IN_FLIGHT      = 8;
  localparam int CFG_SHIFT      = 15;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  int errors;
  int printed;
  int cycle_now;

  function void fail(string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR cycle %0d: %s", cycle_now, text);
      printed++;
    end
  endfunction

  // Stimulus that leaves the outcome open is a fault of the testbench
  function void bench_fault(string text);
    fail({"testbench: ", text});
  endfunction

  // ----------------------------------------------------------------------
  // Partition state
  // ----------------------------------------------------------------------

  breakpoint_set_t breakpoints;
  int              shift;
  bit              test_mode;
  logic [15:0]     cfg_follow;

  logic [15:0] means          [PIXELS];
  bit          mean_known     [PIXELS];
  int          threshold      [PIXELS];
  bit          threshold_known[PIXELS];
  int          threshold_old  [PIXELS];
  bit          old_known      [PIXELS];
  int          threshold_from [PIXELS];

  bit          first_refresh;
  bit          ended_short;
  bit          in_refresh;
  int          next_beat;
  bit          window_was_open;
  logic [23:0] zone_sum;
  bit          zone_known;
  int          last_accept;
  int          accepted_beat  [$];
  int          accepted_cycle [$];

  int          busy_until [CONVERTERS];
  int          remaining;
  int          rotation;
  logic [31:0] counters [COUNTERS];

  // ----------------------------------------------------------------------
  // Expected outputs
  // ----------------------------------------------------------------------

  logic [191:0] predicted [8];
  bit           in_reset;
  int           reset_cycle;
  int           check_from;

  full_report_t full_due [$];
  short_need_t  short_needs [$];
  int           short_last  [ZONES];
  int           full_last;

  snapshot_t   snapshots [$];
  logic [31:0] copies [COUNTERS];
  int          select_history [HISTORY];
  bit          select_in_reset[HISTORY];
  logic [31:0] live_history   [HISTORY][COUNTERS];

  // ----------------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------------

  int     grant_cycle   [CONVERTERS];
  int     seen_cycle    [CONVERTERS];
  int     latency_max;
  int     latency_min;
  int     interval_min;
  longint interval_sum;
  int     interval_count;
  int     assignments;
  int     full_reports;
  int     short_reports;
  int     stat_checks;
  longint checked_events;
  int     window_cycles;
  int     zero_checks;

  // ----------------------------------------------------------------------
  // Construction and reset
  // ----------------------------------------------------------------------

  function new();
    errors         = 0;
    printed        = 0;
    cycle_now      = 0;
    test_mode      = 0;
    cfg_follow     = '0;
    check_from     = NEVER;
    latency_max    = 0;
    latency_min    = NEVER;
    interval_min   = NEVER;
    interval_sum   = 0;
    interval_count = 0;
    assignments    = 0;
    full_reports   = 0;
    short_reports  = 0;
    stat_checks    = 0;
    checked_events = 0;
    window_cycles  = 0;
    zero_checks    = 0;
    for (int x = 0; x < PIXELS; x++) begin
      means[x]           = '0;
      mean_known[x]      = 0;
      threshold[x]       = 0;
      threshold_known[x] = 0;
      threshold_old[x]   = 0;
      old_known[x]       = 0;
      threshold_from[x]  = -NEVER;
    end
    for (int k = 0; k < CONVERTERS; k++) begin
      grant_cycle[k] = -NEVER;
      seen_cycle[k]  = -NEVER;
    end
    for (int i = 0; i < HISTORY; i++) begin
      select_history[i]  = 0;
      select_in_reset[i] = 1;
      for (int n = 0; n < COUNTERS; n++)
        live_history[i][n] = '0;
    end
    for (int i = 0; i < 8; i++)
      predicted[i] = '0;
    in_reset    = 1;
    reset_cycle = -NEVER;
    last_accept = -NEVER;
    reset_state();
  endfunction

  function void reset_state();
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      breakpoints[i] = RESET_BREAKPOINT;
    shift           = RESET_SHIFT;
    first_refresh   = 1;
    ended_short     = 0;
    in_refresh      = 0;
    next_beat       = 0;
    window_was_open = 0;
    zone_sum        = '0;
    zone_known      = 1;
    remaining       = 0;
    rotation        = 0;
    for (int k = 0; k < CONVERTERS; k++)
      busy_until[k] = -NEVER;
    for (int n = 0; n < COUNTERS; n++) begin
      counters[n] = '0;
      copies[n]   = '0;
    end
    counters[STAT_FLAGS] = 32'd1;
    snapshots.delete();
    full_due.delete();
    short_needs.delete();
    for (int z = 0; z < ZONES; z++)
      short_last[z] = -NEVER;
    full_last = -NEVER;
  endfunction

  // rst_n sampled low in cycle c
  function void reset(int c);
    cycle_now = c;
    if (check_from == NEVER)
      check_from = c + 1;
    in_reset    = 1;
    reset_cycle = c;
    for (int i = 1; i < 8; i++)
      predicted[(c + i) % 8] = '0;
    // Beats still in the pipeline may or may not reach the memories
    foreach (accepted_beat[i])
      if (accepted_cycle[i] > c - IN_FLIGHT)
        for (int b = 0; b < 8; b++) begin
          mean_known[8 * accepted_beat[i] + b]      = 0;
          threshold_known[8 * accepted_beat[i] + b] = 0;
          old_known[8 * accepted_beat[i] + b]       = 0;
        end
    accepted_beat.delete();
    accepted_cycle.delete();
    last_accept = -NEVER;
    reset_state();
    record_cycle(c, 0, 1);
  endfunction

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  function void configure(int c, logic [4:0] address, logic [15:0] data);
    if (c - last_accept < IN_FLIGHT)
      bench_fault($sformatf("configuration write %0d cycles after a beat", c - last_accept));
    if (address < NUM_BREAKPOINTS)
      breakpoints[address] = data;
    else if (address == CFG_SHIFT)
      shift = int'(data[2:0]);
  endfunction

  // With every clock gate open the configuration registers take the data
  // bus in every cycle
  function void follow_bus(int c, logic [15:0] data);
    if (data != cfg_follow && c - last_accept < IN_FLIGHT)
      bench_fault("configuration bus changed while beats were in flight");
    cfg_follow = data;
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      breakpoints[i] = data;
    shift = int'(data[2:0]);
  endfunction

  // ----------------------------------------------------------------------
  // Ambient intake
  // ----------------------------------------------------------------------

  function void count(int index, int amount = 1);
    counters[index] = counters[index] + 32'(amount);
  endfunction

  function void end_short(int c);
    for (int z = next_beat / BEATS_PER_ZONE; z < ZONES; z++) begin
      short_need_t need;
      need.zone  = z;
      need.ended = c;
      short_needs.push_back(need);
    end
    in_refresh  = 0;
    ended_short = 1;
  endfunction

  function void accept(int c, int beat, logic [63:0] data);
    count(STAT_ACCEPTED);
    last_accept = c;
    accepted_beat.push_back(beat);
    accepted_cycle.push_back(c);
    if (accepted_beat.size() > 16) begin
      void'(accepted_beat.pop_front());
      void'(accepted_cycle.pop_front());
    end
    if (beat % BEATS_PER_ZONE == 0) begin
      zone_sum   = '0;
      zone_known = 1;
    end
    for (int b = 0; b < 8; b++) begin
      int          pixel;
      logic [15:0] mean;
      int          value;
      pixel = 8 * beat + b;
      if (first_refresh) begin
        mean = {data[8*b +: 8], 8'h00};
        mean_known[pixel] = 1;
      end else begin
        mean = mean_update(means[pixel], data[8*b +: 8], shift);
      end
      means[pixel] = mean;
      value = threshold_of(mean, breakpoints);
      threshold_old[pixel]   = threshold[pixel];
      old_known[pixel]       = threshold_known[pixel] && threshold_from[pixel] <= c;
      threshold[pixel]       = value;
      threshold_known[pixel] = mean_known[pixel];
      threshold_from[pixel]  = c + THRESHOLD_SEEN;
      zone_sum   += 24'(mean);
      zone_known  = zone_known && mean_known[pixel];
    end
    if (beat % BEATS_PER_ZONE == BEATS_PER_ZONE - 1) begin
      full_report_t entry;
      entry.zone      = beat / BEATS_PER_ZONE;
      entry.earliest  = c + 1;
      entry.latest    = c + FULL_LATENCY;
      entry.sum       = zone_sum;
      entry.sum_known = zone_known;
      full_due.push_back(entry);
    end
    if (beat == BEATS - 1) begin
      in_refresh    = 0;
      first_refresh = 0;
      ended_short   = 0;
    end else begin
      next_beat = beat + 1;
    end
  endfunction

  function void intake(int c, bit amb_open, bit valid, bit first, logic [63:0] data);
    if (window_was_open && !amb_open && in_refresh)
      end_short(c);
    if (!window_was_open && amb_open)
      in_refresh = 0;
    window_was_open = amb_open;
    if (!valid)
      return;
    if (!amb_open) begin
      count(STAT_DROPPED);
    end else if (first) begin
      if (in_refresh)
        end_short(c);
      in_refresh = 1;
      next_beat  = 0;
      accept(c, 0, data);
    end else if (in_refresh) begin
      accept(c, next_beat, data);
    end else begin
      count(STAT_DROPPED);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Event qualification and allocation
  // ----------------------------------------------------------------------

  function int threshold_seen(int c, int pixel);
    if (c >= threshold_from[pixel]) begin
      if (!threshold_known[pixel])
        bench_fault($sformatf("event on pixel %0d whose threshold is unknown", pixel));
      return threshold[pixel];
    end
    if (!old_known[pixel] || !threshold_known[pixel] || threshold_old[pixel] != threshold[pixel])
      bench_fault($sformatf("event on pixel %0d before its threshold is written", pixel));
    return threshold[pixel];
  endfunction

  function logic [191:0] allocate(int c, bit shot_open, logic [63:0] lanes);
    logic [191:0] words;
    bit           granted_any;
    words       = '0;
    granted_any = 0;
    if (shot_open)
      window_cycles++;
    for (int step = 0; step < LANES; step++) begin
      int          lane;
      logic [15:0] word;
      int          pixel;
      int          free;
      lane  = (rotation + step) % LANES;
      word  = lanes[16*lane +: 16];
      pixel = int'(word[10:0]);
      if (!word[15])
        continue;
      if (!shot_open) begin
        count(STAT_OUTSIDE);
        continue;
      end
      if (c - last_accept < THRESHOLD_SEEN)
        bench_fault("event in a shot window while thresholds are written");
      count(STAT_CHECKED);
      checked_events++;
      if (int'(word[14:11]) < threshold_seen(c, pixel))
        continue;
      count(STAT_QUALIFIED);
      free = -1;
      for (int k = LANE_CONVERTERS * lane; k < LANE_CONVERTERS * (lane + 1); k++)
        if (free < 0 && busy_until[k] <= c)
          free = k;
      if (free < 0) begin
        count(STAT_BUSY);
      end else if (remaining > 0) begin
        busy_until[free] = c + CONVERT_CYCLES;
        remaining--;
        count(STAT_GRANTED);
        words[12*free +: 12] = {1'b1, word[10:0]};
        grant_cycle[free]    = c;
        granted_any          = 1;
      end else begin
        count(STAT_QUOTA);
      end
    end
    if (granted_any)
      rotation = (rotation + 1) % LANES;
    return words;
  endfunction

  // ----------------------------------------------------------------------
  // Inputs of one cycle
  // ----------------------------------------------------------------------

  function void inputs(int c, bit amb_open, bit shot_open, bit valid, bit first, logic [63:0] data,
                       logic [63:0] lanes, bit quota_load, logic [15:0] quota, bit cfg_write,
                       logic [4:0] cfg_addr, logic [15:0] cfg_data, bit snapshot, logic [3:0] stat_sel);
    cycle_now = c;
    if (in_reset && c > reset_cycle)
      in_reset = 0;
    intake(c, amb_open, valid, first, data);
    predicted[(c + EVENT_LATENCY) % 8] = allocate(c, shot_open, lanes);
    if (quota_load) begin
      remaining = int'(quota);
      rotation  = 0;
    end
    if (test_mode)
      follow_bus(c, cfg_data);
    else if (cfg_write)
      configure(c, cfg_addr, cfg_data);
    counters[STAT_FLAGS] = {30'd0, ended_short, first_refresh};
    if (snapshot && !test_mode) begin
      snapshot_t entry;
      entry.cycle = c;
      for (int n = 0; n < COUNTERS; n++)
        entry.values[n] = counters[n];
      snapshots.push_back(entry);
    end
    record_cycle(c, int'(stat_sel), 0);
  endfunction

  function void record_cycle(int c, int select, bit reset_now);
    select_history[c % HISTORY]  = select;
    select_in_reset[c % HISTORY] = reset_now;
    for (int n = 0; n < COUNTERS; n++)
      live_history[c % HISTORY][n] = counters[n];
  endfunction

  // ----------------------------------------------------------------------
  // Status read-back
  // ----------------------------------------------------------------------

  // Copies settled by cycle t, and the snapshots still being taken then
  function void settle_copies(int t);
    while (snapshots.size() > 0 && snapshots[0].cycle + SNAPSHOT_READY <= t) begin
      snapshot_t entry;
      entry = snapshots.pop_front();
      for (int n = 0; n < COUNTERS; n++)
        copies[n] = entry.values[n];
    end
  endfunction

  function void check_stat(int c, logic [31:0] data);
    int  t;
    int  select;
    bit  matched;
    t = c - STAT_LATENCY;
    if (c - 1 == reset_cycle || select_in_reset[t % HISTORY] || t <= reset_cycle) begin
      if (data !== '0)
        fail($sformatf("stat_data %h after a reset, expected 0", data));
      zero_checks++;
      return;
    end
    select = select_history[t % HISTORY];
    stat_checks++;
    if (select >= COUNTERS) begin
      if (data !== '0)
        fail($sformatf("stat_data %h for selection %0d, expected 0", data, select));
      return;
    end
    if (test_mode) begin
      matched = 0;
      for (int back = 0; back <= LIVE_LAG; back++)
        if (t - back > reset_cycle && live_history[(t - back) % HISTORY][select] === data)
          matched = 1;
      if (t - LIVE_LAG <= reset_cycle && data === '0)
        matched = 1;
      if (!matched)
        fail($sformatf("stat_data %h in test mode, counter %0d is %h", data, select,
                       live_history[t % HISTORY][select]));
      return;
    end
    settle_copies(t);
    matched = copies[select] === data;
    foreach (snapshots[i])
      if (snapshots[i].cycle < t && snapshots[i].values[select] === data)
        matched = 1;
    if (!matched)
      fail($sformatf("stat_data %h for counter %0d, expected %h", data, select, copies[select]));
  endfunction

  // ----------------------------------------------------------------------
  // Zone reports
  // ----------------------------------------------------------------------

  function void check_short(int c, int zone);
    bit served;
    served = 0;
    short_reports++;
    for (int i = short_needs.size() - 1; i >= 0; i--)
      if (short_needs[i].zone == zone && short_needs[i].ended < c) begin
        served = 1;
        short_needs.delete(i);
      end
    if (!served) begin
      if (c - short_last[zone] <= SHORT_LATENCY)
        fail($sformatf("zone %0d reported short again, %0d cycles after its last short report",
                       zone, c - short_last[zone]));
      else
        fail($sformatf("short report of zone %0d that no refresh explains", zone));
    end
    short_last[zone] = c;
  endfunction

  function void take_report(int c, logic [2:0] zone, logic is_short, logic [23:0] sum);
    if (in_reset || c - 1 == reset_cycle) begin
      fail("load_valid high during reset");
    end else if (is_short === 1'b1) begin
      if (sum !== '0)
        fail($sformatf("short report of zone %0d with sum %h", zone, sum));
      check_short(c, int'(zone));
    end else if (is_short !== 1'b0) begin
      fail("load_short unknown");
    end else if (full_due.size() == 0 || full_due[0].zone != int'(zone) || c < full_due[0].earliest) begin
      fail($sformatf("report of zone %0d not expected", zone));
    end else begin
      // Test mode leaves the sums undefined
      if (full_due[0].sum_known && !test_mode && sum !== full_due[0].sum)
        fail($sformatf("zone %0d sum %h, expected %h", zone, sum, full_due[0].sum));
      void'(full_due.pop_front());
      full_reports++;
      full_last = c;
    end
  endfunction

  function void check_report(int c, logic valid, logic [2:0] zone, logic is_short, logic [23:0] sum);
    if ($isunknown(valid))
      fail("load_valid unknown");
    else if (valid)
      take_report(c, zone, is_short, sum);

    if (full_due.size() > 0 && c >= full_due[0].latest) begin
      fail($sformatf("report of zone %0d missing", full_due[0].zone));
      void'(full_due.pop_front());
    end

    // A complete report among the short ones delays them by one cycle
    for (int i = short_needs.size() - 1; i >= 0; i--)
      if (c >= short_needs[i].ended + SHORT_LATENCY + (full_last > short_needs[i].ended ? 1 : 0)) begin
        fail($sformatf("short report of zone %0d for the refresh ended in cycle %0d missing",
                       short_needs[i].zone, short_needs[i].ended));
        short_needs.delete(i);
      end
  endfunction

  // ----------------------------------------------------------------------
  // Outputs of one cycle
  // ----------------------------------------------------------------------

  function void check_assign(int c, logic [191:0] cnv);
    logic [191:0] expected;
    expected = predicted[c % 8];
    predicted[c % 8] = '0;
    if (in_reset || c - 1 == reset_cycle)
      expected = '0;
    for (int k = 0; k < CONVERTERS; k++) begin
      if (cnv[12*k +: 12] !== expected[12*k +: 12])
        fail($sformatf("cnv_assign c%0d = %h, expected %h", k, cnv[12*k +: 12], expected[12*k +: 12]));
      if (expected[12*k + 11]) begin
        int latency;
        assignments++;
        latency = c - grant_cycle[k];
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (c - seen_cycle[k] < 4 * CONVERT_CYCLES) begin
          if (c - seen_cycle[k] < interval_min)
            interval_min = c - seen_cycle[k];
          interval_sum += c - seen_cycle[k];
          interval_count++;
        end
        seen_cycle[k] = c;
      end
    end
  endfunction

  function void observe(int c, logic [191:0] cnv, logic valid, logic [2:0] zone, logic is_short,
                        logic [23:0] sum, logic [31:0] stat);
    cycle_now = c;
    if (c < check_from) begin
      predicted[c % 8] = '0;
      return;
    end
    check_assign(c, cnv);
    check_report(c, valid, zone, is_short, sum);
    check_stat(c, stat);
  endfunction

  // ----------------------------------------------------------------------
  // Queries for the tests
  // ----------------------------------------------------------------------

  function bit known_threshold(int pixel);
    return threshold_known[pixel];
  endfunction

  function int threshold_at(int pixel);
    return threshold[pixel];
  endfunction

  function int busy_in_lane(int c, int lane);
    int busy;
    busy = 0;
    for (int k = LANE_CONVERTERS * lane; k < LANE_CONVERTERS * (lane + 1); k++)
      if (busy_until[k] > c)
        busy++;
    return busy;
  endfunction

  function bit drained();
    return full_due.size() == 0 && short_needs.size() == 0 && snapshots.size() == 0;
  endfunction

endclass
