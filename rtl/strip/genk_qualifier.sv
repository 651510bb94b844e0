// ----------------------------------------------------------------------
// genk_qualifier.sv           Event lanes and threshold copies
// ----------------------------------------------------------------------

module genk_qualifier
  import genk_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,

  input  logic [EVT_BITS-1:0]                   pix_evt,
  input  logic                                  ctl_shot_open,

  input  logic                                  threshold_write,
  input  logic [$clog2(BEATS)-1:0]              threshold_address,
  input  logic [PIXELS_PER_BEAT*COUNT_BITS-1:0] threshold_data,

  output logic [NUM_LANES-1:0]                  lane_checked,
  output logic [NUM_LANES-1:0]                  lane_outside,

  output logic [NUM_LANES-1:0]                  qualified,
  output logic [NUM_LANES-1:0][ADDR_BITS-1:0]   qualified_address
);

  localparam int BYTE_BITS = $clog2(PIXELS_PER_BEAT);
  localparam int WORD_BITS = PIXELS_PER_BEAT * COUNT_BITS;

  // ----------------------------------------------------------------------
  // South-edge registers
  // ----------------------------------------------------------------------

  logic [NUM_LANES-1:0]                  lane_valid;
  logic [NUM_LANES-1:0][COUNT_BITS-1:0]  lane_count;
  logic [NUM_LANES-1:0][ADDR_BITS-1:0]   lane_address;
  logic                                  shot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      shot_open  <= 1'b0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_valid[lane] <= pix_evt[lane*LANE_BITS + LANE_BITS - 1];
      end
      shot_open <= ctl_shot_open;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_count[lane]   <= pix_evt[lane*LANE_BITS + ADDR_BITS +: COUNT_BITS];
      lane_address[lane] <= pix_evt[lane*LANE_BITS +: ADDR_BITS];
    end
  end

  assign lane_checked = lane_valid & {NUM_LANES{shot_open}};
  assign lane_outside = lane_valid & ~{NUM_LANES{shot_open}};

  // ----------------------------------------------------------------------
  // Lookup and qualification, one threshold copy a lane
  // ----------------------------------------------------------------------

  logic [NUM_LANES-1:0] lookup_checked;
  logic [NUM_LANES-1:0] qualify;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_checked <= '0;
      qualified      <= '0;
    end else begin
      lookup_checked <= lane_checked;
      qualified      <= qualify;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [WORD_BITS-1:0]  copy_data;
    logic [COUNT_BITS-1:0] lookup_count;
    logic [ADDR_BITS-1:0]  lookup_address;
    logic [COUNT_BITS-1:0] threshold;
    logic [ADDR_BITS-1:0]  address;
    logic                  clk_lookup;
    logic                  clk_qualified;

    genk_ram_threshold u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (lane_checked[lane]),
      .read_address  (lane_address[lane][ADDR_BITS-1:BYTE_BITS]),
      .read_data     (copy_data),
      .write_enable  (threshold_write),
      .write_address (threshold_address),
      .write_data    (threshold_data)
    );

    genk_clock_gate u_gate_lookup (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lane_checked[lane]),
      .test_mode (test_mode),
      .clk_gated (clk_lookup)
    );

    always_ff @(posedge clk_lookup) begin
      lookup_count   <= lane_count[lane];
      lookup_address <= lane_address[lane];
    end

    assign threshold     = copy_data[lookup_address[BYTE_BITS-1:0]*COUNT_BITS +: COUNT_BITS];
    assign qualify[lane] = lookup_checked[lane] && (lookup_count >= threshold);

    // Gated by the checked flag rather than the result, which would hang
    // the clock gate on the memory output
    genk_clock_gate u_gate_qualified (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lookup_checked[lane]),
      .test_mode (test_mode),
      .clk_gated (clk_qualified)
    );

    always_ff @(posedge clk_qualified) begin
      address <= lookup_address;
    end

    assign qualified_address[lane] = address;
  end

endmodule
