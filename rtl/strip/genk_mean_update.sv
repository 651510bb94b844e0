// ----------------------------------------------------------------------
// genk_mean_update.sv         Running mean step of one pixel
// ----------------------------------------------------------------------

module genk_mean_update
  import genk_pkg::*;
(
  input  logic [MEAN_BITS-1:0]                mean,
  input  logic [AMB_BITS/PIXELS_PER_BEAT-1:0] count,
  input  logic [SHIFT_BITS-1:0]               shift,
  input  logic                                load,
  output logic [MEAN_BITS-1:0]                new_mean
);

  localparam int FRACTION_BITS = MEAN_BITS - AMB_BITS / PIXELS_PER_BEAT;

  logic        [MEAN_BITS-1:0] target;
  logic        [MEAN_BITS:0]   difference;
  logic        [MEAN_BITS:0]   difference_less_one;
  logic                        rising;
  logic signed [MEAN_BITS:0]   step_base;
  logic        [MEAN_BITS-1:0] step;

  assign target = {count, {FRACTION_BITS{1'b0}}};

  // Both differences are formed at once, so the sign selects between two
  // finished sums instead of feeding a second carry chain.
  assign difference          = {1'b0, target} + {1'b1, ~mean} + 1'b1;
  assign difference_less_one = {1'b0, target} + {1'b1, ~mean};
  assign rising              = ~difference_less_one[MEAN_BITS];

  // A rising step is rounded up: ((diff - 1) >>> shift) + 1
  assign step_base = rising ? difference_less_one : difference;
  assign step      = MEAN_BITS'(step_base >>> shift);

  assign new_mean = load ? target : mean + step + {{(MEAN_BITS-1){1'b0}}, rising};

endmodule
