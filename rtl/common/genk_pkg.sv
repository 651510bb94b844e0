// ----------------------------------------------------------------------
// genk_pkg.sv                 Shared sizes and encodings of Genk-TDS
// ----------------------------------------------------------------------

package genk_pkg;

  // Sizing
  localparam int NUM_BREAKPOINTS = 15;
  localparam int THRESHOLD_BITS  = $clog2(NUM_BREAKPOINTS + 1);

  // Sensor geometry
  localparam int NUM_STRIPS      = 8;
  localparam int NUM_ZONES       = 8;
  localparam int NUM_LANES       = 4;
  localparam int CONVERTERS      = 16;
  localparam int LANE_CONVERTERS = CONVERTERS / NUM_LANES;
  localparam int PIXELS          = 2048;
  localparam int BEATS           = 256;
  localparam int BEATS_PER_ZONE  = BEATS / NUM_ZONES;
  localparam int PIXELS_PER_BEAT = 8;

  // Port words
  localparam int ADDR_BITS    = 11;
  localparam int COUNT_BITS   = 4;
  localparam int LANE_BITS    = 1 + COUNT_BITS + ADDR_BITS;
  localparam int ASSIGN_BITS  = 1 + ADDR_BITS;
  localparam int AMB_BITS     = 64;
  localparam int EVT_BITS     = NUM_LANES * LANE_BITS;
  localparam int CNV_BITS     = CONVERTERS * ASSIGN_BITS;

  // Estimates and loads
  localparam int MEAN_BITS      = 16;
  localparam int ZONE_SUM_BITS  = 24;
  localparam int LOAD_BITS      = 27;
  localparam int QUOTA_BITS     = 16;
  localparam int SHIFT_BITS     = 3;
  localparam int CONVERT_CYCLES = 20;
  localparam int NUM_LEVELS     = 7;

  // Partition control bus
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_DATA_BITS = 16;
  localparam int CFG_SHIFT     = 15;
  localparam int STAT_SEL_BITS = 4;
  localparam int STAT_BITS     = 32;
  localparam int NUM_COUNTERS  = 8;

  // Status counter indices
  localparam int STAT_EVENTS_CHECKED   = 0;
  localparam int STAT_EVENTS_QUALIFIED = 1;
  localparam int STAT_EVENTS_GRANTED   = 2;
  localparam int STAT_DROPPED_BUSY     = 3;
  localparam int STAT_DROPPED_QUOTA    = 4;
  localparam int STAT_EVENTS_OUTSIDE   = 5;
  localparam int STAT_BEATS_ACCEPTED   = 6;
  localparam int STAT_BEATS_DROPPED    = 7;
  localparam int STAT_FLAGS            = 8;

  // Emitter commands
  localparam logic [3:0] EMIT_IDLE    = 4'd0;
  localparam logic [3:0] EMIT_AMBIENT = 4'd1;
  localparam logic [3:0] EMIT_CLOSE   = 4'd2;
  localparam logic [3:0] EMIT_FIRE    = 4'd3;

  // Scan
  localparam int SCAN_CHAINS = 8;

endpackage
