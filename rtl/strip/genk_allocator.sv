// ----------------------------------------------------------------------
// genk_allocator.sv           Converter allocator and grant loop
// ----------------------------------------------------------------------

module genk_allocator
  import genk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                ctl_quota_load,
  input  logic [QUOTA_BITS-1:0]               ctl_quota,

  input  logic [NUM_LANES-1:0]                qualified,
  input  logic [NUM_LANES-1:0][ADDR_BITS-1:0] qualified_address,

  output logic [NUM_LANES-1:0]                outcome_granted,
  output logic [NUM_LANES-1:0]                outcome_busy,
  output logic [NUM_LANES-1:0]                outcome_quota,

  output logic [CNV_BITS-1:0]                 cnv_assign
);

  localparam int BUSY_BITS  = $clog2(CONVERT_CYCLES);
  localparam int LANE_INDEX = $clog2(NUM_LANES);
  localparam int LANE_COUNT = $clog2(NUM_LANES + 1);

  // ----------------------------------------------------------------------
  // Quota load pipeline
  // ----------------------------------------------------------------------

  // The load is delayed to the grant stage, so that it takes effect for
  // the events sampled in the cycle after it and overrides the grants of
  // the events sampled with it.
  logic                  quota_load_sampled;
  logic [QUOTA_BITS-1:0] quota_sampled;
  logic                  quota_load_delayed;
  logic [QUOTA_BITS-1:0] quota_delayed;
  logic                  quota_load_aligned;
  logic [QUOTA_BITS-1:0] quota_aligned;
  logic                  clk_quota_delayed;
  logic                  clk_quota_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_load_sampled <= 1'b0;
      quota_load_delayed <= 1'b0;
      quota_load_aligned <= 1'b0;
    end else begin
      quota_load_sampled <= ctl_quota_load;
      quota_load_delayed <= quota_load_sampled;
      quota_load_aligned <= quota_load_delayed;
    end
  end

  always_ff @(posedge clk) begin
    quota_sampled <= ctl_quota;
  end

  genk_clock_gate u_gate_quota_delayed (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (quota_load_sampled),
    .test_mode (test_mode),
    .clk_gated (clk_quota_delayed)
  );

  always_ff @(posedge clk_quota_delayed) begin
    quota_delayed <= quota_sampled;
  end

  genk_clock_gate u_gate_quota_aligned (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (quota_load_delayed),
    .test_mode (test_mode),
    .clk_gated (clk_quota_aligned)
  );

  always_ff @(posedge clk_quota_aligned) begin
    quota_aligned <= quota_delayed;
  end

  // ----------------------------------------------------------------------
  // Converter state
  // ----------------------------------------------------------------------

  // Each converter has a busy counter and a free flag beside it, so the
  // loop starts from a register instead of a compare of the counter.
  logic [BUSY_BITS-1:0]                      busy_cycles [CONVERTERS];
  logic [CONVERTERS-1:0]                     converter_free;
  logic [NUM_LANES-1:0]                      lane_free;
  logic [NUM_LANES-1:0][LANE_CONVERTERS-1:0] lowest_free;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_free[lane]   = |converter_free[lane*LANE_CONVERTERS +: LANE_CONVERTERS];
      lowest_free[lane] = converter_free[lane*LANE_CONVERTERS +: LANE_CONVERTERS]
                        & ~(converter_free[lane*LANE_CONVERTERS +: LANE_CONVERTERS] - 1'b1);
    end
  end

  // ----------------------------------------------------------------------
  // Grant loop
  // ----------------------------------------------------------------------

  // The remaining quota is held twice, as the count and as flags (bit j
  // set while at least j + 1 are left). The grants read only the flags,
  // so the loop never passes through a subtraction or a compare of the
  // count. The rotation is one-hot, with the bit of the lane visited
  // first.
  logic [QUOTA_BITS-1:0] remaining;
  logic [NUM_LANES-1:0]  quota_at_least;
  logic [NUM_LANES-1:0]  rotation;

  logic [NUM_LANES-1:0]  want;
  logic [NUM_LANES-1:0]  grant;
  logic [LANE_COUNT-1:0] grant_count;
  logic [CONVERTERS-1:0] converter_grant_next;
  logic [NUM_LANES-1:0]  dropped_busy;
  logic [NUM_LANES-1:0]  dropped_quota;

  assign want          = qualified & lane_free;
  assign dropped_busy  = qualified & ~lane_free;
  assign dropped_quota = want & ~grant;

  // Lanes visited ahead of each lane
  function automatic logic [NUM_LANES-1:0] lanes_ahead(input int lane, input logic [NUM_LANES-1:0] first);
    lanes_ahead = '0;
    for (int start = 0; start < NUM_LANES; start++) begin
      for (int other = 0; other < NUM_LANES; other++) begin
        if ((other - start + NUM_LANES) % NUM_LANES < (lane - start + NUM_LANES) % NUM_LANES) begin
          lanes_ahead[other] = lanes_ahead[other] | first[start];
        end
      end
    end
  endfunction

  // A lane is granted when fewer lanes ahead of it want a converter than
  // the quota has left
  always_comb begin
    logic [NUM_LANES-1:0]  ahead;
    logic [LANE_COUNT-1:0] wanting_ahead;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      ahead         = lanes_ahead(lane, rotation) & want;
      wanting_ahead = '0;
      for (int other = 0; other < NUM_LANES; other++) begin
        wanting_ahead = wanting_ahead + LANE_COUNT'(ahead[other]);
      end
      grant[lane] = want[lane] & quota_at_least[wanting_ahead[LANE_INDEX-1:0]];
    end
  end

  always_comb begin
    grant_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant_count = grant_count + LANE_COUNT'(grant[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      converter_grant_next[lane*LANE_CONVERTERS +: LANE_CONVERTERS] =
        lowest_free[lane] & {LANE_CONVERTERS{grant[lane]}};
    end
  end

  // Quota candidates from the count, ahead of the grants
  logic [QUOTA_BITS-1:0]  remaining_after [NUM_LANES+1];
  logic [2*NUM_LANES-1:0] remaining_covers;
  logic [NUM_LANES-1:0]   quota_at_least_next;
  logic [NUM_LANES-1:0]   quota_at_least_loaded;

  always_comb begin
    for (int taken = 0; taken <= NUM_LANES; taken++) begin
      remaining_after[taken] = remaining - QUOTA_BITS'(taken);
    end
    for (int level = 0; level < 2*NUM_LANES; level++) begin
      remaining_covers[level] = (remaining > QUOTA_BITS'(level));
    end
    for (int level = 0; level < NUM_LANES; level++) begin
      quota_at_least_next[level]   = remaining_covers[level + int'(grant_count)];
      quota_at_least_loaded[level] = (quota_aligned > QUOTA_BITS'(level));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining      <= '0;
      quota_at_least <= '0;
      rotation       <= NUM_LANES'(1);
    end else if (quota_load_aligned) begin
      remaining      <= quota_aligned;
      quota_at_least <= quota_at_least_loaded;
      rotation       <= NUM_LANES'(1);
    end else begin
      remaining      <= remaining_after[grant_count];
      quota_at_least <= quota_at_least_next;
      if (grant != '0) begin
        rotation <= {rotation[NUM_LANES-2:0], rotation[NUM_LANES-1]};
      end
    end
  end

  // Busy counters
  always_ff @(posedge clk) begin
    for (int converter = 0; converter < CONVERTERS; converter++) begin
      if (!rst_n) begin
        busy_cycles[converter]    <= '0;
        converter_free[converter] <= 1'b1;
      end else if (converter_grant_next[converter]) begin
        busy_cycles[converter]    <= BUSY_BITS'(CONVERT_CYCLES - 1);
        converter_free[converter] <= 1'b0;
      end else if (!converter_free[converter]) begin
        busy_cycles[converter]    <= busy_cycles[converter] - 1'b1;
        converter_free[converter] <= (busy_cycles[converter] == BUSY_BITS'(1));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Grant stage
  // ----------------------------------------------------------------------

  logic [CONVERTERS-1:0]               converter_grant;
  logic [NUM_LANES-1:0][ADDR_BITS-1:0] grant_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converter_grant <= '0;
      outcome_busy    <= '0;
      outcome_quota   <= '0;
    end else begin
      converter_grant <= converter_grant_next;
      outcome_busy    <= dropped_busy;
      outcome_quota   <= dropped_quota;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [ADDR_BITS-1:0] address;
    logic                 clk_grant;

    genk_clock_gate u_gate_grant (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (qualified[lane]),
      .test_mode (test_mode),
      .clk_gated (clk_grant)
    );

    always_ff @(posedge clk_grant) begin
      address <= qualified_address[lane];
    end

    assign grant_address[lane]   = address;
    assign outcome_granted[lane] = |converter_grant[lane*LANE_CONVERTERS +: LANE_CONVERTERS];
  end

  // ----------------------------------------------------------------------
  // Assignment registers at the north edge
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int converter = 0; converter < CONVERTERS; converter++) begin
      if (!rst_n || !converter_grant[converter]) begin
        cnv_assign[converter*ASSIGN_BITS +: ASSIGN_BITS] <= '0;
      end else begin
        cnv_assign[converter*ASSIGN_BITS +: ASSIGN_BITS] <=
          {1'b1, grant_address[converter / LANE_CONVERTERS]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------

  rotation_one_hot : assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot(rotation)
  );

  quota_flags_match_count : assert property (
    @(posedge clk) disable iff (!rst_n)
    quota_at_least == remaining_covers[NUM_LANES-1:0]
  );

  grants_within_quota : assert property (
    @(posedge clk) disable iff (!rst_n)
    QUOTA_BITS'(grant_count) <= remaining
  );

  for (genvar converter = 0; converter < CONVERTERS; converter++) begin : g_check_converter
    free_flag_matches_count : assert property (
      @(posedge clk) disable iff (!rst_n)
      converter_free[converter] == (busy_cycles[converter] == '0)
    );
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check
    one_converter_per_lane : assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0(converter_grant_next[lane*LANE_CONVERTERS +: LANE_CONVERTERS])
    );

    one_outcome_per_event : assert property (
      @(posedge clk) disable iff (!rst_n)
      qualified[lane] == $onehot({grant[lane], dropped_busy[lane], dropped_quota[lane]})
    );
  end

endmodule
