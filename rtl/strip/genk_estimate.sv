// ----------------------------------------------------------------------
// genk_estimate.sv            Running mean update over four memories
// ----------------------------------------------------------------------

module genk_estimate
  import genk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,

  input  logic                                 beat_accept,
  input  logic [$clog2(BEATS)-1:0]             beat_number,
  input  logic                                 beat_load,
  input  logic [AMB_BITS-1:0]                  beat_counts,
  input  logic [SHIFT_BITS-1:0]                shift,

  output logic                                 result_valid,
  output logic [PIXELS_PER_BEAT*MEAN_BITS-1:0] result_mean,

  output logic                                 history_valid,
  output logic [$clog2(BEATS)-1:0]             history_beat
);

  localparam int BEAT_BITS   = $clog2(BEATS);
  localparam int HALF_PIXELS = PIXELS_PER_BEAT / 2;
  localparam int HALF_BITS   = HALF_PIXELS * MEAN_BITS;
  localparam int BEAT_MEAN   = PIXELS_PER_BEAT * MEAN_BITS;
  localparam int COUNT_WIDTH = AMB_BITS / PIXELS_PER_BEAT;
  localparam int MEMORIES    = 4;

  // ----------------------------------------------------------------------
  // Estimate memories
  // ----------------------------------------------------------------------

  // Beat k lives at word k[7:1]: pixels 0 to 3 in memory 2*k[0], pixels
  // 4 to 7 in memory 2*k[0]+1.
  logic [HALF_BITS-1:0] memory_read_data [MEMORIES];
  logic [BEAT_BITS-1:0] result_beat;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    localparam logic PAIR = 1'(memory / 2);
    localparam int   HALF = memory % 2;

    genk_ram_estimate u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (beat_accept && (beat_number[0] == PAIR)),
      .read_address  (beat_number[BEAT_BITS-1:1]),
      .read_data     (memory_read_data[memory]),
      .write_enable  (result_valid && (result_beat[0] == PAIR)),
      .write_address (result_beat[BEAT_BITS-1:1]),
      .write_data    (result_mean[HALF*HALF_BITS +: HALF_BITS])
    );
  end

  // ----------------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------------

  logic                 read_valid;
  logic [BEAT_BITS-1:0] read_beat;
  logic                 read_load;
  logic [AMB_BITS-1:0]  read_counts;
  logic                 clk_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_accept;
    end
  end

  genk_clock_gate u_gate_read (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (beat_accept),
    .test_mode (test_mode),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_beat   <= beat_number;
    read_load   <= beat_load;
    read_counts <= beat_counts;
  end

  // The word of a beat read now may still be on its way back from one of
  // the three beats ahead, and the memory gives X when the write and the
  // read meet in one cycle. The newest of those means replaces the memory
  // data. The mean of the beat one ahead is still being computed, so it is
  // taken straight from the update logic as it is registered.
  logic                 update_valid;
  logic [BEAT_BITS-1:0] update_beat;
  logic [BEAT_MEAN-1:0] history_mean;
  logic [BEAT_MEAN-1:0] memory_mean;
  logic [BEAT_MEAN-1:0] stored_mean;
  logic                 match_result;
  logic                 match_history;
  logic                 follow_update;

  assign memory_mean = read_beat[0] ? {memory_read_data[3], memory_read_data[2]}
                                    : {memory_read_data[1], memory_read_data[0]};

  assign match_result  = read_valid && result_valid  && (read_beat == result_beat);
  assign match_history = read_valid && history_valid && (read_beat == history_beat);
  assign follow_update = read_valid && update_valid  && (read_beat == update_beat);

  always_comb begin
    if (match_result) begin
      stored_mean = result_mean;
    end else if (match_history) begin
      stored_mean = history_mean;
    end else begin
      stored_mean = memory_mean;
    end
  end

  // ----------------------------------------------------------------------
  // Update stage
  // ----------------------------------------------------------------------

  logic                 update_load;
  logic [AMB_BITS-1:0]  update_counts;
  logic [BEAT_MEAN-1:0] update_mean;
  logic [BEAT_MEAN-1:0] update_new;
  logic                 clk_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  genk_clock_gate u_gate_update (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid),
    .test_mode (test_mode),
    .clk_gated (clk_update)
  );

  always_ff @(posedge clk_update) begin
    update_beat   <= read_beat;
    update_load   <= read_load;
    update_counts <= read_counts;
    update_mean   <= follow_update ? update_new : stored_mean;
  end

  for (genvar pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin : g_pixel
    genk_mean_update u_update (
      .mean     (update_mean[pixel*MEAN_BITS +: MEAN_BITS]),
      .count    (update_counts[pixel*COUNT_WIDTH +: COUNT_WIDTH]),
      .shift    (shift),
      .load     (update_load),
      .new_mean (update_new[pixel*MEAN_BITS +: MEAN_BITS])
    );
  end

  // ----------------------------------------------------------------------
  // Result and history stages
  // ----------------------------------------------------------------------

  logic clk_result;
  logic clk_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      result_valid  <= update_valid;
      history_valid <= result_valid;
    end
  end

  genk_clock_gate u_gate_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (update_valid),
    .test_mode (test_mode),
    .clk_gated (clk_result)
  );

  always_ff @(posedge clk_result) begin
    result_beat <= update_beat;
    result_mean <= update_new;
  end

  genk_clock_gate u_gate_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (result_valid),
    .test_mode (test_mode),
    .clk_gated (clk_history)
  );

  always_ff @(posedge clk_history) begin
    history_beat <= result_beat;
    history_mean <= result_mean;
  end

endmodule
