// ----------------------------------------------------------------------
// genk_zone_sched.sv          Zone loads, ranking and partition quotas
// ----------------------------------------------------------------------

module genk_zone_sched
  import genk_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  // Load reports from the partitions
  input  logic [NUM_STRIPS-1:0]                       load_valid,
  input  logic [NUM_STRIPS-1:0][$clog2(NUM_ZONES)-1:0] load_zone,
  input  logic [NUM_STRIPS-1:0]                       load_short,
  input  logic [NUM_STRIPS-1:0][ZONE_SUM_BITS-1:0]    load_sum,

  // Sequencer
  input  logic                                        frame_start,
  input  logic                                        collect,
  input  logic                                        schedule_start,
  output logic                                        complete,
  output logic                                        short_seen,
  output logic                                        schedule_ready,

  // Settings
  input  logic [NUM_LEVELS:0][QUOTA_BITS-1:0]         quota_table,
  input  logic [NUM_LEVELS-1:0][LOAD_BITS-1:0]        load_level,

  // Schedule
  output logic [NUM_ZONES-1:0][LOAD_BITS-1:0]         zone_load,
  output logic [NUM_STRIPS-1:0][LOAD_BITS-1:0]        part_load,
  output logic [3*NUM_ZONES-1:0]                      firing_order,
  output logic [NUM_STRIPS-1:0][QUOTA_BITS-1:0]       part_quota
);

  localparam int ZONE_BITS  = $clog2(NUM_ZONES);
  localparam int TALLY_BITS = $clog2(NUM_LEVELS + 1);

  // ----------------------------------------------------------------------
  // Report input registers
  // ----------------------------------------------------------------------

  logic [NUM_STRIPS-1:0]                    report_valid;
  logic [NUM_STRIPS-1:0][ZONE_BITS-1:0]     report_zone;
  logic [NUM_STRIPS-1:0]                    report_short;
  logic [NUM_STRIPS-1:0][ZONE_SUM_BITS-1:0] report_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_zone  <= load_zone;
    report_short <= load_short;
    report_sum   <= load_sum;
  end

  // ----------------------------------------------------------------------
  // Latest zone sum of each partition
  // ----------------------------------------------------------------------

  logic [NUM_STRIPS-1:0][NUM_ZONES-1:0]                     entry_write;
  logic [NUM_STRIPS-1:0][NUM_ZONES-1:0]                     reported;
  logic [NUM_STRIPS-1:0][NUM_ZONES-1:0][ZONE_SUM_BITS-1:0]  entry;

  for (genvar p = 0; p < NUM_STRIPS; p++) begin : g_report
    for (genvar z = 0; z < NUM_ZONES; z++) begin : g_zone
      logic                     entry_clk;
      logic [ZONE_SUM_BITS-1:0] sum;

      assign entry_write[p][z] = collect & report_valid[p] & ~report_short[p]
                               & (report_zone[p] == ZONE_BITS'(z));

      genk_clock_gate u_entry_gate (
        .clk       (clk),
        .rst_n     (1'b1),
        .enable    (entry_write[p][z]),
        .test_mode (test_mode),
        .clk_gated (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        sum <= report_sum[p];
      end

      assign entry[p][z] = sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      reported   <= '0;
      short_seen <= 1'b0;
    end else begin
      reported   <= reported | entry_write;
      short_seen <= short_seen | (collect & (|(report_valid & report_short)));
    end
  end

  assign complete = &reported;

  // ----------------------------------------------------------------------
  // Zone and partition loads
  // ----------------------------------------------------------------------

  // Step k picks partition k's sums for the zone loads and zone k's sums
  // for the partition loads, so eight steps cover every entry. The picks
  // are registered because the entries of one pick lie far apart.
  logic [NUM_ZONES-1:0]                     pick_step;
  logic [NUM_ZONES-1:0]                     add_step;
  logic                                     loads_done;
  logic                                     pick_clk;
  logic                                     accumulate_clk;
  logic [NUM_ZONES-1:0][ZONE_SUM_BITS-1:0]  zone_select;
  logic [NUM_STRIPS-1:0][ZONE_SUM_BITS-1:0] part_select;
  logic [NUM_ZONES-1:0][ZONE_SUM_BITS-1:0]  zone_pick;
  logic [NUM_STRIPS-1:0][ZONE_SUM_BITS-1:0] part_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_step  <= '0;
      add_step   <= '0;
      loads_done <= 1'b0;
    end else begin
      pick_step  <= {pick_step[NUM_ZONES-2:0], schedule_start};
      add_step   <= pick_step;
      loads_done <= add_step[NUM_ZONES-1];
    end
  end

  // Pick
  always_comb begin
    zone_select = '0;
    part_select = '0;
    for (int k = 0; k < NUM_ZONES; k++) begin
      for (int z = 0; z < NUM_ZONES; z++) begin
        zone_select[z] = zone_select[z] | ({ZONE_SUM_BITS{pick_step[k]}} & entry[k][z]);
      end
      for (int p = 0; p < NUM_STRIPS; p++) begin
        part_select[p] = part_select[p] | ({ZONE_SUM_BITS{pick_step[k]}} & entry[p][k]);
      end
    end
  end

  genk_clock_gate u_pick_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (|pick_step),
    .test_mode (test_mode),
    .clk_gated (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    zone_pick <= zone_select;
    part_pick <= part_select;
  end

  // Accumulate
  // The loads are cleared in the cycle before the first add, so that no
  // select stands in front of the adders.
  genk_clock_gate u_accumulate_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pick_step[0] | (|add_step)),
    .test_mode (test_mode),
    .clk_gated (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n || pick_step[0]) begin
      zone_load <= '0;
      part_load <= '0;
    end else begin
      for (int z = 0; z < NUM_ZONES; z++) begin
        zone_load[z] <= zone_load[z] + LOAD_BITS'(zone_pick[z]);
      end
      for (int p = 0; p < NUM_STRIPS; p++) begin
        part_load[p] <= part_load[p] + LOAD_BITS'(part_pick[p]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ranking and firing order
  // ----------------------------------------------------------------------

  logic [NUM_ZONES-1:0][ZONE_BITS-1:0] ranked;

  genk_sorter u_sorter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (loads_done),
    .loads     (zone_load),
    .done      (schedule_ready),
    .ranked    (ranked)
  );

  // Shots take ranks 0, 7, 1, 6, 2, 5, 3, 4
  for (genvar s = 0; s < NUM_ZONES; s++) begin : g_pair
    localparam int RANK = (s % 2 == 0) ? s / 2 : NUM_ZONES - 1 - s / 2;

    assign firing_order[ZONE_BITS*s +: ZONE_BITS] = ranked[RANK];
  end

  // ----------------------------------------------------------------------
  // Partition quotas
  // ----------------------------------------------------------------------

  logic                                        quota_step;
  logic                                        level_clk;
  logic                                        quota_clk;
  logic [NUM_STRIPS-1:0][NUM_LEVELS-1:0]       level_exceeded;
  logic [NUM_STRIPS-1:0][TALLY_BITS-1:0]       level_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_step <= 1'b0;
    end else begin
      quota_step <= loads_done;
    end
  end

  // Level compare
  genk_clock_gate u_level_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (loads_done),
    .test_mode (test_mode),
    .clk_gated (level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int p = 0; p < NUM_STRIPS; p++) begin
      for (int l = 0; l < NUM_LEVELS; l++) begin
        level_exceeded[p][l] <= part_load[p] > load_level[l];
      end
    end
  end

  // Table lookup
  always_comb begin
    for (int p = 0; p < NUM_STRIPS; p++) begin
      level_count[p] = '0;
      for (int l = 0; l < NUM_LEVELS; l++) begin
        level_count[p] = level_count[p] + TALLY_BITS'(level_exceeded[p][l]);
      end
    end
  end

  genk_clock_gate u_quota_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (quota_step),
    .test_mode (test_mode),
    .clk_gated (quota_clk)
  );

  always_ff @(posedge quota_clk) begin
    if (!rst_n) begin
      part_quota <= '0;
    end else begin
      for (int p = 0; p < NUM_STRIPS; p++) begin
        part_quota[p] <= quota_table[level_count[p]];
      end
    end
  end

endmodule
