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
    bit seen;
  } short_report_t;

  localparam int FULL_LATENCY  = 8;
  localparam int SHORT_LATENCY = 12;
  localparam int NO_MARK       = -1;

  genk_tb_random random;
  string         test_name;
  int            period_ps;
  int            cycle;
  int            errors;
  int            printed;
  int            checked_reports;
  int            checked_grants;
  bit            checking;

  // Inputs of the coming cycle, whose strobes and data clear after it
  bit          next_reset;
  bit          next_valid;
  bit          next_first;
  logic [63:0] next_data;
  logic [63:0] next_evt;
  bit          next_amb_open;
  bit          next_shot_open;
  bit          next_quota_load;
  logic [15:0] next_quota;

  // Intake and estimates
  bit            window_was_open;
  bit            in_refresh;
  int            next_beat;
  bit            first_refresh;
  logic [15:0]   means [PIXELS];
  bit            known [PIXELS];
  logic [23:0]   zone_sum;
  bit            zone_known;
  int            accept_cycle [BEATS];
  full_report_t  full_due [$];
  short_report_t short_due [$];

  // Allocation
  int            busy_until [CONVERTERS];
  int            remaining;
  int            rotation;
  bit            load_pending;
  int            load_value;
  logic [191:0]  predicted [8];
  int            thresholds_from;

  function void fail(string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Model of one cycle
  // ----------------------------------------------------------------------

  function void model_reset();
    in_refresh      = 0;
    next_beat       = 0;
    first_refresh   = 1;
    window_was_open = 0;
    zone_sum        = '0;
    zone_known      = 1;
    remaining       = 0;
    rotation        = 0;
    load_pending    = 0;
    for (int k = 0; k < CONVERTERS; k++)
      busy_until[k] = 0;
    for (int i = 1; i < 8; i++)
      predicted[(cycle + i) % 8] = '0;
    // Beats still in the read-modify-write pipeline may or may not be written
    for (int beat = 0; beat < BEATS; beat++)
      if (accept_cycle[beat] >= cycle - 8)
        for (int b = 0; b < 8; b++)
          known[8 * beat + b] = 0;
    full_due.delete();
    short_due.delete();
  endfunction

  function void end_short();
    for (int z = next_beat / BEATS_PER_ZONE; z < ZONES; z++) begin
      short_report_t entry;
      entry.zone  = z;
      entry.ended = cycle;
      entry.seen  = 0;
      short_due.push_back(entry);
    end
    in_refresh = 0;
  endfunction

  function void accept(int beat, logic [63:0] data);
    accept_cycle[beat] = cycle;
    if (beat % BEATS_PER_ZONE == 0) begin
      zone_sum   = '0;
      zone_known = 1;
    end
    for (int b = 0; b < 8; b++) begin
      int pixel;
      pixel = 8 * beat + b;
      if (first_refresh) begin
        means[pixel] = {data[8*b +: 8], 8'h00};
        known[pixel] = 1;
      end else begin
        means[pixel] = mean_update(means[pixel], data[8*b +: 8], RESET_SHIFT);
      end
      zone_sum   += 24'(means[pixel]);
      zone_known  = zone_known && known[pixel];
    end
    if (beat % BEATS_PER_ZONE == BEATS_PER_ZONE - 1) begin
      full_report_t entry;
      entry.zone      = beat / BEATS_PER_ZONE;
      entry.earliest  = cycle + 1;
      entry.latest    = cycle + FULL_LATENCY;
      entry.sum       = zone_sum;
      entry.sum_known = zone_known;
      full_due.push_back(entry);
    end
    if (beat == BEATS - 1) begin
      in_refresh    = 0;
      first_refresh = 0;
    end else begin
      next_beat = beat + 1;
    end
  endfunction

  function void intake();
    if (window_was_open && !next_amb_open && in_refresh)
      end_short();
    if (!window_was_open && next_amb_open)
      in_refresh = 0;
    window_was_open = next_amb_open;
    if (!next_valid || !next_amb_open)
      return;
    if (next_first) begin
      if (in_refresh)
        end_short();
      in_refresh = 1;
      accept(0, next_data);
    end else if (in_refresh) begin
      accept(next_beat, next_data);
    end
  endfunction

  // Every threshold is 0 while the breakpoints keep their reset value, so
  // every checked event qualifies
  function void allocate();
    logic [191:0] words;
    bit           granted_any;
    words       = '0;
    granted_any = 0;
    if (load_pending) begin
      remaining    = load_value;
      rotation     = 0;
      load_pending = 0;
    end
    for (int step = 0; step < LANES; step++) begin
      int          lane;
      logic [15:0] word;
      int          free;
      lane = (rotation + step) % LANES;
      word = next_evt[16*lane +: 16];
      if (!next_shot_open || !word[15])
        continue;
      if (cycle < thresholds_from)
        fail("testbench: event checked before the thresholds were written");
      free = -1;
      for (int k = LANE_CONVERTERS * lane; k < LANE_CONVERTERS * (lane + 1); k++)
        if (free < 0 && busy_until[k] <= cycle)
          free = k;
      if (free >= 0 && remaining > 0) begin
        busy_until[free] = cycle + CONVERT_CYCLES;
        remaining--;
        words[12*free +: 12] = {1'b1, word[10:0]};
        granted_any = 1;
      end
    end
    if (granted_any)
      rotation = (rotation + 1) % LANES;
    predicted[(cycle + EVENT_LATENCY) % 8] = words;
    if (next_quota_load) begin
      load_pending = 1;
      load_value   = int'(next_quota);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Output checks of one cycle
  // ----------------------------------------------------------------------

  function void check_outputs(bit in_reset);
    logic [191:0] expected;
    expected = predicted[cycle % 8];
    predicted[cycle % 8] = '0;

    if (cnv_assign !== expected) begin
      for (int k = 0; k < CONVERTERS; k++)
        if (cnv_assign[12*k +: 12] !== expected[12*k +: 12])
          fail($sformatf("cnv_assign c%0d = %h, expected %h", k, cnv_assign[12*k +: 12], expected[12*k +: 12]));
    end else if (expected != '0) begin
      checked_grants++;
    end

    if (load_valid !== 1'b0 && load_valid !== 1'b1) begin
      fail("load_valid unknown");
    end else if (load_valid && in_reset) begin
      fail("load_valid high during reset");
    end else if (load_valid && load_short) begin
      bit matched;
      matched = 0;
      if (load_sum !== '0)
        fail($sformatf("short report of zone %0d with sum %h", load_zone, load_sum));
      foreach (short_due[i])
        if (short_due[i].zone == int'(load_zone) && cycle > short_due[i].ended &&
            cycle <= short_due[i].ended + SHORT_LATENCY) begin
          short_due[i].seen = 1;
          matched           = 1;
        end
      if (!matched)
        fail($sformatf("short report of zone %0d that no refresh explains", load_zone));
      checked_reports++;
    end else if (load_valid) begin
      if (full_due.size() == 0 || full_due[0].zone != int'(load_zone) || cycle < full_due[0].earliest) begin
        fail($sformatf("report of zone %0d not expected", load_zone));
      end else begin
        if (full_due[0].sum_known && load_sum !== full_due[0].sum)
          fail($sformatf("zone %0d sum %h, expected %h", load_zone, load_sum, full_due[0].sum));
        void'(full_due.pop_front());
        checked_reports++;
      end
    end

    if (full_due.size() > 0 && cycle >= full_due[0].latest) begin
      fail($sformatf("report of zone %0d missing", full_due[0].zone));
      void'(full_due.pop_front());
    end
    for (int i = short_due.size() - 1; i >= 0; i--)
      if (cycle >= short_due[i].ended + SHORT_LATENCY) begin
        if (!short_due[i].seen)
          fail($sformatf("short report of zone %0d for the refresh ended in cycle %0d missing",
                         short_due[i].zone, short_due[i].ended));
        short_due.delete(i);
      end
  endfunction

  // ----------------------------------------------------------------------
  // Cycles
  // ----------------------------------------------------------------------

  always @(posedge clk)
    cycle <= cycle + 1;

  // Checks the outputs of this cycle, then drives and models its inputs
  task automatic tick();
    bit in_reset;
    @(negedge clk);
    in_reset = rst_n === 1'b0;
    if (checking)
      check_outputs(in_reset);
    rst_n          = !next_reset;
    pix_amb_valid  = next_valid;
    pix_amb_first  = next_first;
    pix_amb_data   = next_data;
    pix_evt        = next_evt;
    ctl_amb_open   = next_amb_open;
    ctl_shot_open  = next_shot_open;
    ctl_quota_load = next_quota_load;
    ctl_quota      = next_quota;
    if (next_reset) begin
      model_reset();
    end else begin
      intake();
      allocate();
    end
    next_reset      = 0;
    next_valid      = 0;
    next_first      = 0;
    next_data       = '0;
    next_evt        = '0;
    next_quota_load = 0;
  endtask

  task automatic idle(int count);
    repeat (count)
      tick();
  endtask

  function automatic logic [63:0] counts(int level);
    logic [63:0] result;
    for (int b = 0; b < 8; b++)
      result[8*b +: 8] = 8'(level + random.below(24));
    return result;
  endfunction

  task automatic beat(bit first, int level);
    next_valid = 1;
    next_first = first;
    next_data  = counts(level);
    tick();
  endtask

  function automatic bit marked(int index, int marks [$]);
    foreach (marks[i])
      if (marks[i] == index)
        return 1;
    return 0;
  endfunction

  // Beats with first marks at the given positions of the stream
  task automatic stream(int length, int marks [$], int gap_percent, int level);
    for (int i = 0; i < length; i++) begin
      while (gap_percent > 0 && random.chance(gap_percent))
        tick();
      beat(marked(i, marks), level);
    end
  endtask

  task automatic window(int length, int marks [$], int gap_percent = 0, int level = 20);
    next_amb_open = 1;
    tick();
    stream(length, marks, gap_percent, level);
    idle(2);
    next_amb_open = 0;
    idle(24);
  endtask

  task automatic power_up();
    repeat (20) begin
      next_reset = 1;
      tick();
    end
    checking = 1;
    idle(4);
    $asserton;
    window(BEATS, '{0});
    thresholds_from = cycle;
  endtask

  // ----------------------------------------------------------------------
  // Run: short refreshes
  // ----------------------------------------------------------------------

  task automatic test_shorts();
    int ends [$] = '{1, 2, 31, 32, 33, 63, 64, 95, 96, 127, 128, 150, 191, 192, 200, 223, 224, 250, 255};

    power_up();

    // One refresh ended by a first mark, the next one by the window
    foreach (ends[i])
      window(ends[i] + 40, '{0, ends[i]});

    // The window closes on a refresh of each length
    foreach (ends[i])
      window(ends[i], '{0});

    // First marks one to four beats apart, at odd and even beats
    window(120, '{0, 40, 41, 43, 46, 50, 51, 52, 96, 98});
    window(200, '{0, 31, 32, 63, 64, 66, 127, 131, 190, 191});
    window(100, '{0, 1, 2, 3, 4, 5, 6, 7, 8}, 30);
    window(160, '{0, 29, 33, 34, 37, 38, 39, 95, 97, 99}, 25);

    // A window without a first mark drops every beat
    window(60, '{NO_MARK});
    window(BEATS, '{0});
    shot(30, 1, 1, 40);
    idle(8);
  endtask

  // ----------------------------------------------------------------------
  // Run: one-cycle resets with converters busy and quota left
  // ----------------------------------------------------------------------

  task automatic shot(int length, int every, bit load, int quota);
    if (load) begin
      next_quota_load = 1;
      next_quota      = 16'(quota);
      tick();
    end
    next_shot_open = 1;
    for (int i = 0; i < length; i++) begin
      if (i % every == 0)
        for (int lane = 0; lane < LANES; lane++)
          next_evt[16*lane +: 16] = {1'b1, 4'(random.below(16)), 11'(random.below(PIXELS))};
      tick();
    end
    next_shot_open = 0;
  endtask

  task automatic test_resets();
    power_up();

    for (int offset = 0; offset < 8; offset++) begin
      // Reset in the window with quota left, while the last events are
      // granted and later while every converter is busy
      shot(3 + offset, 1, 1, 1000);
      next_reset     = 1;
      next_shot_open = 1;
      tick();
      // The window stays open with no quota load, so nothing is granted
      shot(30, 1, 0, 0);
      idle(8);
      shot(40, 2, 1, 5 + offset);
      idle(24);
    end

    // Two-cycle reset, and a reset in the middle of a refresh
    shot(20, 1, 1, 1000);
    next_reset = 1;
    tick();
    next_reset = 1;
    tick();
    shot(30, 1, 0, 0);
    idle(24);
    next_amb_open = 1;
    tick();
    stream(70, '{0}, 0, 30);
    next_reset = 1;
    tick();
    stream(30, '{NO_MARK}, 0, 30);
    next_amb_open = 0;
    idle(24);
    window(BEATS, '{0});
    thresholds_from = cycle;
    shot(40, 1, 1, 60);
    idle(24);
  endtask

  // ----------------------------------------------------------------------
  // Run selection and end of run
  // ----------------------------------------------------------------------

  initial begin
    real period_ns;

    // The design's assertions stay off until the first reset has ended,
    // since a gate-level run starts from a random state.
    $assertoff;

    clk             = 1'b0;
    rst_n           = 1'b0;
    pix_amb_valid   = 1'b0;
    pix_amb_first   = 1'b0;
    pix_amb_data    = '0;
    pix_evt         = '0;
    ctl_amb_open    = 1'b0;
    ctl_shot_open   = 1'b0;
    ctl_quota_load  = 1'b0;
    ctl_quota       = '0;
    ctl_cfg_write   = 1'b0;
    ctl_cfg_addr    = '0;
    ctl_cfg_data    = '0;
    ctl_snapshot    = 1'b0;
    ctl_stat_sel    = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    cycle           = 0;
    errors          = 0;
    printed         = 0;
    checked_reports = 0;
    checked_grants  = 0;
    checking        = 0;
    next_reset      = 0;
    next_valid      = 0;
    next_first      = 0;
    next_data       = '0;
    next_evt        = '0;
    next_amb_open   = 0;
    next_shot_open  = 0;
    next_quota_load = 0;
    next_quota      = '0;
    thresholds_from = 32'h3FFF_FFFF;
    for (int i = 0; i < 8; i++)
      predicted[i] = '0;
    for (int beat = 0; beat < BEATS; beat++)
      accept_cycle[beat] = -1000;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      means[pixel] = '0;
      known[pixel] = 0;
    end
    model_reset();

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    test_name = "shorts";
    void'($value$plusargs("test=%s", test_name));
    random = new(32'h5D3A_0000 + 32'(test_name.len()));

    fork
      forever begin
        #((period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #(200us);
        fail("watchdog: run still going after 200 us");
        $finish;
      end
    join_none

    case (test_name)
      "shorts": test_shorts();
      "resets": test_resets();
      default:  fail($sformatf("unknown run %s", test_name));
    endcase
    idle(16);

    $display("%s: %0d cycles, %0d reports and %0d assignment cycles checked", test_name, cycle,
             checked_reports, checked_grants);
    if (checked_reports == 0 || checked_grants == 0)
      fail("no report or no assignment was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("genk_strip_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
