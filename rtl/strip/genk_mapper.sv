// ----------------------------------------------------------------------
// genk_mapper.sv              Breakpoint mapping of means to thresholds
// ----------------------------------------------------------------------

module genk_mapper
  import genk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic                                 result_valid,
  input  logic [PIXELS_PER_BEAT*MEAN_BITS-1:0] result_mean,
  input  logic [NUM_BREAKPOINTS*MEAN_BITS-1:0] breakpoints,

  output logic [PIXELS_PER_BEAT*COUNT_BITS-1:0] threshold_word
);

  logic [PIXELS_PER_BEAT*THRESHOLD_BITS-1:0] threshold_next;
  logic [PIXELS_PER_BEAT*THRESHOLD_BITS-1:0] threshold;
  logic                                      clk_threshold;

  // Threshold is the number of breakpoints not above the mean
  always_comb begin
    logic [MEAN_BITS-1:0]      mean;
    logic [THRESHOLD_BITS-1:0] count;

    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      mean  = result_mean[pixel*MEAN_BITS +: MEAN_BITS];
      count = '0;
      for (int index = 0; index < NUM_BREAKPOINTS; index++) begin
        count = count + THRESHOLD_BITS'(breakpoints[index*MEAN_BITS +: MEAN_BITS] <= mean);
      end
      threshold_next[pixel*THRESHOLD_BITS +: THRESHOLD_BITS] = count;
    end
  end

  genk_clock_gate u_gate_threshold (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (result_valid),
    .test_mode (test_mode),
    .clk_gated (clk_threshold)
  );

  always_ff @(posedge clk_threshold) begin
    threshold <= threshold_next;
  end

  // Copy word, one zero-extended nibble a pixel
  always_comb begin
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      threshold_word[pixel*COUNT_BITS +: COUNT_BITS] =
        COUNT_BITS'(threshold[pixel*THRESHOLD_BITS +: THRESHOLD_BITS]);
    end
  end

endmodule
