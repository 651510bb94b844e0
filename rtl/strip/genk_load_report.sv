// ----------------------------------------------------------------------
// genk_load_report.sv         Zone sums and load reports
// ----------------------------------------------------------------------

module genk_load_report
  import genk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 result_valid,
  input  logic [PIXELS_PER_BEAT*MEAN_BITS-1:0] result_mean,
  input  logic                                 history_valid,
  input  logic [$clog2(BEATS)-1:0]             history_beat,

  input  logic                                 refresh_short,
  input  logic [$clog2(NUM_ZONES)-1:0]         short_zone,

  output logic                                 load_valid,
  output logic [$clog2(NUM_ZONES)-1:0]         load_zone,
  output logic                                 load_short,
  output logic [ZONE_SUM_BITS-1:0]             load_sum
);

  localparam int BEAT_BITS     = $clog2(BEATS);
  localparam int ZONE_BITS     = $clog2(NUM_ZONES);
  localparam int POSITION_BITS = $clog2(BEATS_PER_ZONE);
  localparam int HALF_PIXELS   = PIXELS_PER_BEAT / 2;
  localparam int HALF_SUM_BITS = MEAN_BITS + $clog2(HALF_PIXELS);

  // ----------------------------------------------------------------------
  // Beat and zone sums
  // ----------------------------------------------------------------------

  // The beat is summed in two halves that join the zone sum one stage
  // later, which keeps the wide adder tree off the loaded mean registers.
  logic [HALF_SUM_BITS-1:0] half_sum_next [2];
  logic [HALF_SUM_BITS-1:0] half_sum      [2];
  logic [ZONE_SUM_BITS-1:0] zone_sum;
  logic [ZONE_SUM_BITS-1:0] zone_total;
  logic [POSITION_BITS-1:0] position;
  logic                     zone_done;
  logic                     clk_beat_sum;
  logic                     clk_zone_sum;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_sum_next[half] = '0;
      for (int pixel = half*HALF_PIXELS; pixel < (half + 1)*HALF_PIXELS; pixel++) begin
        half_sum_next[half] = half_sum_next[half] + HALF_SUM_BITS'(result_mean[pixel*MEAN_BITS +: MEAN_BITS]);
      end
    end
  end

  genk_clock_gate u_gate_beat_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (result_valid),
    .test_mode (test_mode),
    .clk_gated (clk_beat_sum)
  );

  always_ff @(posedge clk_beat_sum) begin
    half_sum <= half_sum_next;
  end

  // The first beat of a zone restarts its sum, so a restarted refresh
  // needs no clear.
  assign position   = history_beat[POSITION_BITS-1:0];
  assign zone_total = (position == '0 ? '0 : zone_sum)
                    + ZONE_SUM_BITS'(half_sum[0])
                    + ZONE_SUM_BITS'(half_sum[1]);
  assign zone_done  = history_valid && (position == POSITION_BITS'(BEATS_PER_ZONE - 1));

  genk_clock_gate u_gate_zone_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (history_valid),
    .test_mode (test_mode),
    .clk_gated (clk_zone_sum)
  );

  always_ff @(posedge clk_zone_sum) begin
    zone_sum <= zone_total;
  end

  // ----------------------------------------------------------------------
  // Short refresh
  // ----------------------------------------------------------------------

  // The end of a refresh reaches the report stage with the beat sampled
  // one cycle before it, so its first short report can leave in the next
  // cycle after that beat's report.
  localparam int SHORT_DELAY = 3;

  logic [SHORT_DELAY-1:0] short_valid;
  logic [ZONE_BITS-1:0]   short_first [SHORT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_valid <= '0;
      for (int stage = 0; stage < SHORT_DELAY; stage++) begin
        short_first[stage] <= '0;
      end
    end else begin
      short_valid    <= {short_valid[SHORT_DELAY-2:0], refresh_short};
      short_first[0] <= short_zone;
      for (int stage = 1; stage < SHORT_DELAY; stage++) begin
        short_first[stage] <= short_first[stage-1];
      end
    end
  end

  // A short report chosen in the last four cycles left after the event
  // that ends a refresh now arriving, so it counts for that refresh too.
  // Zones already waiting are not queued twice. The waiting zones are
  // taken in a sweep from the last one sent, which sends every zone within
  // eight reports also when refreshes end short in quick succession.
  localparam int RECENT_DEPTH = SHORT_DELAY + 1;

  logic [NUM_ZONES-1:0] recent [RECENT_DEPTH];
  logic [NUM_ZONES-1:0] recently_sent;
  logic [NUM_ZONES-1:0] arriving;
  logic [NUM_ZONES-1:0] pending;
  logic [NUM_ZONES-1:0] candidates;
  logic [ZONE_BITS-1:0] last_sent;
  logic [ZONE_BITS-1:0] short_pick_zone;
  logic [NUM_ZONES-1:0] short_pick;
  logic                 short_report;

  always_comb begin
    recently_sent = '0;
    for (int depth = 0; depth < RECENT_DEPTH; depth++) begin
      recently_sent = recently_sent | recent[depth];
    end
  end

  assign arriving     = short_valid[SHORT_DELAY-1] ? ({NUM_ZONES{1'b1}} << short_first[SHORT_DELAY-1]) & ~recently_sent
                                                   : '0;
  assign candidates   = pending | arriving;
  assign short_report = !zone_done && (candidates != '0);

  always_comb begin
    logic [ZONE_BITS-1:0] zone;

    short_pick_zone = last_sent;
    for (int step = NUM_ZONES; step >= 1; step--) begin
      zone = last_sent + ZONE_BITS'(step);
      if (candidates[zone]) begin
        short_pick_zone = zone;
      end
    end
  end

  assign short_pick = short_report ? (NUM_ZONES'(1) << short_pick_zone) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      last_sent <= '0;
      for (int depth = 0; depth < RECENT_DEPTH; depth++) begin
        recent[depth] <= '0;
      end
    end else begin
      pending   <= candidates & ~short_pick;
      recent[0] <= short_pick;
      for (int depth = 1; depth < RECENT_DEPTH; depth++) begin
        recent[depth] <= recent[depth-1];
      end
      if (short_report) begin
        last_sent <= short_pick_zone;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Report registers
  // ----------------------------------------------------------------------

  logic clk_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= zone_done || short_report;
    end
  end

  genk_clock_gate u_gate_report (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (zone_done || short_report),
    .test_mode (test_mode),
    .clk_gated (clk_report)
  );

  always_ff @(posedge clk_report) begin
    if (!rst_n) begin
      load_zone  <= '0;
      load_short <= 1'b0;
      load_sum   <= '0;
    end else if (zone_done) begin
      load_zone  <= history_beat[BEAT_BITS-1 -: ZONE_BITS];
      load_short <= 1'b0;
      load_sum   <= zone_total;
    end else begin
      load_zone  <= short_pick_zone;
      load_short <= 1'b1;
      load_sum   <= '0;
    end
  end

endmodule
