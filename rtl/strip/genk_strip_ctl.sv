// ----------------------------------------------------------------------
// genk_strip_ctl.sv           Configuration and status counters
// ----------------------------------------------------------------------

module genk_strip_ctl
  import genk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 ctl_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]             ctl_cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]             ctl_cfg_data,
  input  logic                                 ctl_snapshot,
  input  logic [STAT_SEL_BITS-1:0]             ctl_stat_sel,

  output logic [NUM_BREAKPOINTS*MEAN_BITS-1:0] breakpoints,
  output logic [SHIFT_BITS-1:0]                shift,

  input  logic [NUM_LANES-1:0]                 lane_checked,
  input  logic [NUM_LANES-1:0]                 lane_outside,
  input  logic                                 beat_accept,
  input  logic                                 beat_drop,
  input  logic                                 first_refresh,
  input  logic                                 last_short,
  input  logic [NUM_LANES-1:0]                 outcome_granted,
  input  logic [NUM_LANES-1:0]                 outcome_busy,
  input  logic [NUM_LANES-1:0]                 outcome_quota,

  output logic [STAT_BITS-1:0]                 stat_data
);

  localparam int STATUS_ITEMS = NUM_COUNTERS + 1;
  localparam int LANE_COUNT   = $clog2(NUM_LANES + 1);
  localparam int SHIFT_RESET  = 3;

  // ----------------------------------------------------------------------
  // West-edge registers
  // ----------------------------------------------------------------------

  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_address;
  logic [CFG_DATA_BITS-1:0] cfg_data;
  logic                     snapshot;
  logic [STAT_SEL_BITS-1:0] stat_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write   <= 1'b0;
      snapshot    <= 1'b0;
      stat_select <= '0;
    end else begin
      cfg_write   <= ctl_cfg_write;
      snapshot    <= ctl_snapshot;
      stat_select <= ctl_stat_sel;
    end
  end

  always_ff @(posedge clk) begin
    cfg_address <= ctl_cfg_addr;
    cfg_data    <= ctl_cfg_data;
  end

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  for (genvar index = 0; index < NUM_BREAKPOINTS; index++) begin : g_breakpoint
    logic [MEAN_BITS-1:0] value;
    logic                 clk_breakpoint;

    genk_clock_gate u_gate_breakpoint (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (cfg_write && (cfg_address == CFG_ADDR_BITS'(index))),
      .test_mode (test_mode),
      .clk_gated (clk_breakpoint)
    );

    always_ff @(posedge clk_breakpoint) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= cfg_data;
      end
    end

    assign breakpoints[index*MEAN_BITS +: MEAN_BITS] = value;
  end

  logic clk_shift;

  genk_clock_gate u_gate_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_write && (cfg_address == CFG_ADDR_BITS'(CFG_SHIFT))),
    .test_mode (test_mode),
    .clk_gated (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    if (!rst_n) begin
      shift <= SHIFT_BITS'(SHIFT_RESET);
    end else begin
      shift <= cfg_data[SHIFT_BITS-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Status counters
  // ----------------------------------------------------------------------

  function automatic logic [LANE_COUNT-1:0] lanes_set(input logic [NUM_LANES-1:0] lanes);
    lanes_set = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes_set = lanes_set + LANE_COUNT'(lanes[lane]);
    end
  endfunction

  // Intake-side counts come from the south edge, so they are registered
  // here before they reach the adders. The flags travel with them.
  logic [LANE_COUNT-1:0] checked_count;
  logic [LANE_COUNT-1:0] outside_count;
  logic                  beat_accepted;
  logic                  beat_dropped;
  logic [1:0]            flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_count <= '0;
      outside_count <= '0;
      beat_accepted <= 1'b0;
      beat_dropped  <= 1'b0;
      flags         <= '0;
    end else begin
      checked_count <= lanes_set(lane_checked);
      outside_count <= lanes_set(lane_outside);
      beat_accepted <= beat_accept;
      beat_dropped  <= beat_drop;
      flags         <= {last_short, first_refresh};
    end
  end

  logic [LANE_COUNT-1:0] increment [NUM_COUNTERS];
  logic [STAT_BITS-1:0]  copy      [STATUS_ITEMS];

  assign increment[STAT_EVENTS_CHECKED]   = checked_count;
  assign increment[STAT_EVENTS_QUALIFIED] = lanes_set(outcome_granted | outcome_busy | outcome_quota);
  assign increment[STAT_EVENTS_GRANTED]   = lanes_set(outcome_granted);
  assign increment[STAT_DROPPED_BUSY]     = lanes_set(outcome_busy);
  assign increment[STAT_DROPPED_QUOTA]    = lanes_set(outcome_quota);
  assign increment[STAT_EVENTS_OUTSIDE]   = outside_count;
  assign increment[STAT_BEATS_ACCEPTED]   = LANE_COUNT'(beat_accepted);
  assign increment[STAT_BEATS_DROPPED]    = LANE_COUNT'(beat_dropped);

  // ----------------------------------------------------------------------
  // Snapshot timing
  // ----------------------------------------------------------------------

  // Beats and checked events reach their counters two cycles after they
  // are sampled, the outcome of an event four cycles after. Each group is
  // copied when its counters hold exactly the samples up to the snapshot.
  localparam int INTAKE_DELAY   = 2;
  localparam int SNAPSHOT_DELAY = 4;

  logic [SNAPSHOT_DELAY:1] snapshot_delayed;
  logic                    clk_copy_intake;
  logic                    clk_copy_outcome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_delayed <= '0;
    end else begin
      snapshot_delayed <= {snapshot_delayed[SNAPSHOT_DELAY-1:1], snapshot};
    end
  end

  genk_clock_gate u_gate_copy_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (snapshot_delayed[INTAKE_DELAY]),
    .test_mode (test_mode),
    .clk_gated (clk_copy_intake)
  );

  genk_clock_gate u_gate_copy_outcome (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (snapshot_delayed[SNAPSHOT_DELAY]),
    .test_mode (test_mode),
    .clk_gated (clk_copy_outcome)
  );

  // ----------------------------------------------------------------------
  // Counters and copies
  // ----------------------------------------------------------------------

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    localparam bit OUTCOME = (index == STAT_EVENTS_QUALIFIED) || (index == STAT_EVENTS_GRANTED)
                          || (index == STAT_DROPPED_BUSY)     || (index == STAT_DROPPED_QUOTA);

    logic [STAT_BITS-1:0] count;
    logic [STAT_BITS-1:0] count_copy;
    logic                 clk_counter;

    genk_clock_gate u_gate_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (increment[index] != '0),
      .test_mode (test_mode),
      .clk_gated (clk_counter)
    );

    always_ff @(posedge clk_counter) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + STAT_BITS'(increment[index]);
      end
    end

    if (OUTCOME) begin : g_outcome
      always_ff @(posedge clk_copy_outcome) begin
        if (!rst_n) begin
          count_copy <= '0;
        end else begin
          count_copy <= count;
        end
      end
    end else begin : g_intake
      always_ff @(posedge clk_copy_intake) begin
        if (!rst_n) begin
          count_copy <= '0;
        end else begin
          count_copy <= count;
        end
      end
    end

    assign copy[index] = count_copy;
  end

  logic [1:0] flags_copy;

  always_ff @(posedge clk_copy_intake) begin
    if (!rst_n) begin
      flags_copy <= '0;
    end else begin
      flags_copy <= flags;
    end
  end

  assign copy[STAT_FLAGS] = {{(STAT_BITS-2){1'b0}}, flags_copy};

  // ----------------------------------------------------------------------
  // Read-back
  // ----------------------------------------------------------------------

  logic [STAT_BITS-1:0] readback [2**STAT_SEL_BITS];

  always_comb begin
    for (int index = 0; index < 2**STAT_SEL_BITS; index++) begin
      readback[index] = (index < STATUS_ITEMS) ? copy[index] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_data <= '0;
    end else begin
      stat_data <= readback[stat_select];
    end
  end

  snapshot_balanced : assert property (
    @(posedge clk) disable iff (!rst_n)
    copy[STAT_EVENTS_QUALIFIED] == copy[STAT_EVENTS_GRANTED] + copy[STAT_DROPPED_BUSY] + copy[STAT_DROPPED_QUOTA]
  );

endmodule
