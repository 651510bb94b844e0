// ----------------------------------------------------------------------
// genk_strip.sv               Partition of one column strip
// ----------------------------------------------------------------------

module genk_strip
  import genk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         pix_amb_valid,
  input  logic                         pix_amb_first,
  input  logic [AMB_BITS-1:0]          pix_amb_data,
  input  logic [EVT_BITS-1:0]          pix_evt,

  output logic [CNV_BITS-1:0]          cnv_assign,

  input  logic                         ctl_amb_open,
  input  logic                         ctl_shot_open,
  input  logic                         ctl_quota_load,
  input  logic [QUOTA_BITS-1:0]        ctl_quota,
  input  logic                         ctl_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     ctl_cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]     ctl_cfg_data,
  input  logic                         ctl_snapshot,
  input  logic [STAT_SEL_BITS-1:0]     ctl_stat_sel,

  output logic                         load_valid,
  output logic [$clog2(NUM_ZONES)-1:0] load_zone,
  output logic                         load_short,
  output logic [ZONE_SUM_BITS-1:0]     load_sum,

  output logic [STAT_BITS-1:0]         stat_data,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int ZONE_BITS = $clog2(NUM_ZONES);
  localparam int BEAT_MEAN = PIXELS_PER_BEAT * MEAN_BITS;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Ambient path
  // ----------------------------------------------------------------------

  logic                                 beat_accept;
  logic [BEAT_BITS-1:0]                 beat_number;
  logic                                 beat_load;
  logic [AMB_BITS-1:0]                  beat_counts;
  logic                                 beat_drop;
  logic                                 refresh_short;
  logic [ZONE_BITS-1:0]                 short_zone;
  logic                                 first_refresh;
  logic                                 last_short;

  logic [NUM_BREAKPOINTS*MEAN_BITS-1:0] breakpoints;
  logic [SHIFT_BITS-1:0]                shift;

  logic                                 result_valid;
  logic [BEAT_MEAN-1:0]                 result_mean;
  logic                                 history_valid;
  logic [BEAT_BITS-1:0]                 history_beat;
  logic [PIXELS_PER_BEAT*COUNT_BITS-1:0] threshold_word;

  genk_amb_intake u_intake (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_amb_valid (pix_amb_valid),
    .pix_amb_first (pix_amb_first),
    .pix_amb_data  (pix_amb_data),
    .ctl_amb_open  (ctl_amb_open),
    .beat_accept   (beat_accept),
    .beat_number   (beat_number),
    .beat_load     (beat_load),
    .beat_counts   (beat_counts),
    .beat_drop     (beat_drop),
    .refresh_short (refresh_short),
    .short_zone    (short_zone),
    .first_refresh (first_refresh),
    .last_short    (last_short)
  );

  genk_estimate u_estimate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .beat_accept   (beat_accept),
    .beat_number   (beat_number),
    .beat_load     (beat_load),
    .beat_counts   (beat_counts),
    .shift         (shift),
    .result_valid  (result_valid),
    .result_mean   (result_mean),
    .history_valid (history_valid),
    .history_beat  (history_beat)
  );

  genk_mapper u_mapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_mean    (result_mean),
    .breakpoints    (breakpoints),
    .threshold_word (threshold_word)
  );

  genk_load_report u_load_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .result_valid  (result_valid),
    .result_mean   (result_mean),
    .history_valid (history_valid),
    .history_beat  (history_beat),
    .refresh_short (refresh_short),
    .short_zone    (short_zone),
    .load_valid    (load_valid),
    .load_zone     (load_zone),
    .load_short    (load_short),
    .load_sum      (load_sum)
  );

  // ----------------------------------------------------------------------
  // Event path
  // ----------------------------------------------------------------------

  logic [NUM_LANES-1:0]                lane_checked;
  logic [NUM_LANES-1:0]                lane_outside;
  logic [NUM_LANES-1:0]                qualified;
  logic [NUM_LANES-1:0][ADDR_BITS-1:0] qualified_address;
  logic [NUM_LANES-1:0]                outcome_granted;
  logic [NUM_LANES-1:0]                outcome_busy;
  logic [NUM_LANES-1:0]                outcome_quota;

  // The mapper's word is written one cycle after the result stage, at the
  // beat that the history stage holds.
  genk_qualifier u_qualifier (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pix_evt           (pix_evt),
    .ctl_shot_open     (ctl_shot_open),
    .threshold_write   (history_valid),
    .threshold_address (history_beat),
    .threshold_data    (threshold_word),
    .lane_checked      (lane_checked),
    .lane_outside      (lane_outside),
    .qualified         (qualified),
    .qualified_address (qualified_address)
  );

  genk_allocator u_allocator (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ctl_quota_load    (ctl_quota_load),
    .ctl_quota         (ctl_quota),
    .qualified         (qualified),
    .qualified_address (qualified_address),
    .outcome_granted   (outcome_granted),
    .outcome_busy      (outcome_busy),
    .outcome_quota     (outcome_quota),
    .cnv_assign        (cnv_assign)
  );

  // ----------------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------------

  genk_strip_ctl u_ctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ctl_cfg_write   (ctl_cfg_write),
    .ctl_cfg_addr    (ctl_cfg_addr),
    .ctl_cfg_data    (ctl_cfg_data),
    .ctl_snapshot    (ctl_snapshot),
    .ctl_stat_sel    (ctl_stat_sel),
    .breakpoints     (breakpoints),
    .shift           (shift),
    .lane_checked    (lane_checked),
    .lane_outside    (lane_outside),
    .beat_accept     (beat_accept),
    .beat_drop       (beat_drop),
    .first_refresh   (first_refresh),
    .last_short      (last_short),
    .outcome_granted (outcome_granted),
    .outcome_busy    (outcome_busy),
    .outcome_quota   (outcome_quota),
    .stat_data       (stat_data)
  );

endmodule
