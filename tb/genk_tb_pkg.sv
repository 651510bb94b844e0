// ----------------------------------------------------------------------
// genk_tb_pkg.sv              Testbench constants and reference functions
// ----------------------------------------------------------------------

package genk_tb_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int STRIPS          = 8;
  localparam int ZONES           = 8;
  localparam int LANES           = 4;
  localparam int CONVERTERS      = 16;
  localparam int LANE_CONVERTERS = 4;
  localparam int PIXELS          = 2048;
  localparam int BEATS           = 256;
  localparam int BEATS_PER_ZONE  = 32;
  localparam int NUM_BREAKPOINTS = 15;
  localparam int LEVELS          = 7;
  localparam int QUOTA_ENTRIES   = 8;
  localparam int COUNTERS        = 9;
  localparam int CONVERT_CYCLES  = 20;
  localparam int EVENT_LATENCY   = 5;
  localparam int HOLD_OFF        = 32;

  // Status counters
  localparam int STAT_CHECKED   = 0;
  localparam int STAT_QUALIFIED = 1;
  localparam int STAT_GRANTED   = 2;
  localparam int STAT_BUSY      = 3;
  localparam int STAT_QUOTA     = 4;
  localparam int STAT_OUTSIDE   = 5;
  localparam int STAT_ACCEPTED  = 6;
  localparam int STAT_DROPPED   = 7;
  localparam int STAT_FLAGS     = 8;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_SHIFT        = 16'h0003;
  localparam logic [15:0] REG_AMB_TIMEOUT  = 16'h0004;
  localparam logic [15:0] REG_SHOT_LEN     = 16'h0005;
  localparam logic [15:0] REG_SNAPSHOT     = 16'h0006;
  localparam logic [15:0] REG_FRAMES       = 16'h0007;
  localparam logic [15:0] REG_BREAKPOINT   = 16'h0010;
  localparam logic [15:0] REG_QUOTA_TABLE  = 16'h0020;
  localparam logic [15:0] REG_LOAD_LEVEL   = 16'h0028;
  localparam logic [15:0] REG_ZONE_LOAD    = 16'h0030;
  localparam logic [15:0] REG_PART_LOAD    = 16'h0038;
  localparam logic [15:0] REG_FIRING_ORDER = 16'h0040;
  localparam logic [15:0] REG_PART_QUOTA   = 16'h0048;
  localparam logic [15:0] REG_STAT         = 16'h0100;

  localparam logic [31:0] ID_VALUE          = 32'h4754_010F;
  localparam logic [15:0] RESET_BREAKPOINT  = 16'hFFFF;
  localparam logic [15:0] RESET_QUOTA       = 16'hFFFF;
  localparam logic [26:0] RESET_LEVEL       = 27'h7FF_FFFF;
  localparam int          RESET_SHIFT       = 3;
  localparam int          RESET_AMB_TIMEOUT = 1024;
  localparam int          RESET_SHOT_LEN    = 256;

  // ----------------------------------------------------------------------
  // Emitter commands
  // ----------------------------------------------------------------------

  localparam logic [3:0] OP_IDLE    = 4'd0;
  localparam logic [3:0] OP_AMBIENT = 4'd1;
  localparam logic [3:0] OP_CLOSE   = 4'd2;
  localparam logic [3:0] OP_FIRE    = 4'd3;

  // Sequencer phases as STATUS reports them
  localparam int PHASE_IDLE     = 0;
  localparam int PHASE_AMBIENT  = 1;
  localparam int PHASE_SCHEDULE = 2;
  localparam int PHASE_SHOTS    = 3;
  localparam int PHASE_HOLD_OFF = 4;

  // ----------------------------------------------------------------------
  // Case tables
  // ----------------------------------------------------------------------

  localparam string CASE_FOLDER         = "tests/cases/";
  localparam int    MEAN_STEP_ROWS      = 640;
  localparam int    APPROACH_ROWS       = 16;
  localparam int    BREAKPOINT_SETS     = 6;
  localparam int    THRESHOLD_ROWS      = 192;
  localparam int    RANKING_CASES       = 6;
  localparam int    RANKING_WORDS       = 56;
  localparam int    ALLOCATION_PATTERNS = 2;
  localparam int    ALLOCATION_SHOT_LEN = 20;
  localparam int    ALLOCATION_CYCLES   = 8 * (ALLOCATION_SHOT_LEN + 4);
  localparam int    APPROACH_COUNT      = 5;

  localparam int SET_WORKLOAD = 0;
  localparam int SET_UNSORTED = 1;
  localparam int SET_MEAN     = 2;
  localparam int SET_ZERO     = 3;
  localparam int SET_RESET    = 4;
  localparam int SET_DENSE    = 5;

  // Allocation outcome codes
  localparam int OUTCOME_NONE  = 0;
  localparam int OUTCOME_GRANT = 1;
  localparam int OUTCOME_BUSY  = 2;
  localparam int OUTCOME_QUOTA = 3;

  typedef logic [15:0] breakpoint_set_t [NUM_BREAKPOINTS];

  // Port values handed back by value, so the process that drives them
  // orders the reads after the call
  typedef struct packed {
    logic [7:0]   amb_valid;
    logic [7:0]   amb_first;
    logic [511:0] amb_data;
    logic [511:0] evt;
  } stimulus_t;

  typedef struct packed {
    logic [2:0]  code;
    logic        req;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } host_drive_t;

  // ----------------------------------------------------------------------
  // Reference functions
  // ----------------------------------------------------------------------

  function automatic logic [15:0] mean_update(logic [15:0] mean, logic [7:0] count, int shift);
    int target;
    int difference;
    int step;
    target     = int'(count) << 8;
    difference = target - int'(mean);
    if (difference > 0)
      step = (difference + (1 << shift) - 1) >>> shift;
    else
      step = difference >>> shift;
    return 16'(int'(mean) + step);
  endfunction

  function automatic int threshold_of(logic [15:0] mean, breakpoint_set_t breakpoints);
    int result;
    result = 0;
    for (int i = 0; i < NUM_BREAKPOINTS; i++)
      if (breakpoints[i] <= mean)
        result++;
    return result;
  endfunction

  function automatic logic [31:0] command(logic [3:0] opcode, int frame, bit aborted = 0,
                                          int zone = 0, int shot = 0);
    return {opcode, aborted, 3'(zone), 3'(shot), 5'd0, 16'(frame)};
  endfunction

  function automatic string command_text(logic [31:0] word);
    if ($isunknown(word))
      return $sformatf("unknown %h", word);
    case (word[31:28])
      OP_IDLE:    return (word == 0) ? "idle" : $sformatf("idle with bits %h", word);
      OP_AMBIENT: return $sformatf("ambient frame %0d (%h)", word[15:0], word);
      OP_CLOSE:   return $sformatf("close frame %0d aborted %0d (%h)", word[15:0], word[27], word);
      OP_FIRE:    return $sformatf("fire frame %0d shot %0d zone %0d (%h)", word[15:0], word[23:21],
                                   word[26:24], word);
      default:    return $sformatf("bad opcode %h", word);
    endcase
  endfunction

  // Zones by load, heaviest first, ties to the lower zone
  function automatic void rank_zones(input logic [26:0] loads [ZONES], output int ranks [ZONES]);
    bit taken [ZONES];
    for (int z = 0; z < ZONES; z++)
      taken[z] = 0;
    for (int rank = 0; rank < ZONES; rank++) begin
      int best;
      best = -1;
      for (int z = 0; z < ZONES; z++)
        if (!taken[z] && (best < 0 || loads[z] > loads[best]))
          best = z;
      taken[best] = 1;
      ranks[rank] = best;
    end
  endfunction

  function automatic logic [23:0] firing_word(input logic [26:0] loads [ZONES]);
    int ranks [ZONES];
    int order [8] = '{0, 7, 1, 6, 2, 5, 3, 4};
    logic [23:0] word;
    rank_zones(loads, ranks);
    word = '0;
    for (int shot = 0; shot < ZONES; shot++)
      word[3*shot +: 3] = 3'(ranks[order[shot]]);
    return word;
  endfunction

  function automatic int level_count(logic [26:0] load, input logic [26:0] levels [LEVELS]);
    int result;
    result = 0;
    for (int l = 0; l < LEVELS; l++)
      if (load > levels[l])
        result++;
    return result;
  endfunction

  function automatic logic [15:0] register_address_stat(int partition, int counter);
    return REG_STAT + 16'(16 * partition + counter);
  endfunction

  // ----------------------------------------------------------------------
  // Pseudo-random numbers
  // ----------------------------------------------------------------------

  // Own generator, so stimulus does not depend on the simulator's seed
  class genk_tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      int unsigned bound;
      bound = limit;
      return int'(next() % bound);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
