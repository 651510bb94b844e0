// ----------------------------------------------------------------------
// genk_sorter.sv              Pipelined zone sorting network
// ----------------------------------------------------------------------

module genk_sorter
  import genk_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_mode,
  input  logic                                           start,
  input  logic [NUM_ZONES-1:0][LOAD_BITS-1:0]            loads,
  output logic                                           done,
  output logic [NUM_ZONES-1:0][$clog2(NUM_ZONES)-1:0]    ranked
);

  localparam int ZONE_BITS = $clog2(NUM_ZONES);
  localparam int KEY_BITS  = LOAD_BITS + ZONE_BITS;
  localparam int STAGES    = 3;

  typedef logic [NUM_ZONES-1:0][KEY_BITS-1:0] key_set_t;

  // Heavier key first; the inverted zone number in the low bits puts the
  // lower zone first when loads are equal, and makes every key distinct.
  function automatic logic [2*KEY_BITS-1:0] order_pair(
    input logic [KEY_BITS-1:0] first,
    input logic [KEY_BITS-1:0] second
  );
    if (second > first) begin
      return {second, first};
    end
    return {first, second};
  endfunction

  logic [STAGES-1:0] stage_valid;
  logic              stage_clk;
  logic              ranked_clk;
  key_set_t          keys;
  key_set_t          layer1;
  key_set_t          layer2;
  key_set_t          layer3;
  key_set_t          layer4;
  key_set_t          layer5;
  key_set_t          layer6;
  key_set_t          stage1;
  key_set_t          stage2;

  always_comb begin
    for (int z = 0; z < NUM_ZONES; z++) begin
      keys[z] = {loads[z], ~ZONE_BITS'(z)};
    end
  end

  // ----------------------------------------------------------------------
  // Odd-even merge network, two layers per stage
  // ----------------------------------------------------------------------

  // Sort pairs, then merge them into fours
  always_comb begin
    {layer1[0], layer1[1]} = order_pair(keys[0], keys[1]);
    {layer1[2], layer1[3]} = order_pair(keys[2], keys[3]);
    {layer1[4], layer1[5]} = order_pair(keys[4], keys[5]);
    {layer1[6], layer1[7]} = order_pair(keys[6], keys[7]);
  end

  always_comb begin
    {layer2[0], layer2[2]} = order_pair(layer1[0], layer1[2]);
    {layer2[1], layer2[3]} = order_pair(layer1[1], layer1[3]);
    {layer2[4], layer2[6]} = order_pair(layer1[4], layer1[6]);
    {layer2[5], layer2[7]} = order_pair(layer1[5], layer1[7]);
  end

  always_comb begin
    layer3 = stage1;
    {layer3[1], layer3[2]} = order_pair(stage1[1], stage1[2]);
    {layer3[5], layer3[6]} = order_pair(stage1[5], stage1[6]);
  end

  // Merge fours into eight
  always_comb begin
    {layer4[0], layer4[4]} = order_pair(layer3[0], layer3[4]);
    {layer4[1], layer4[5]} = order_pair(layer3[1], layer3[5]);
    {layer4[2], layer4[6]} = order_pair(layer3[2], layer3[6]);
    {layer4[3], layer4[7]} = order_pair(layer3[3], layer3[7]);
  end

  always_comb begin
    layer5 = stage2;
    {layer5[2], layer5[4]} = order_pair(stage2[2], stage2[4]);
    {layer5[3], layer5[5]} = order_pair(stage2[3], stage2[5]);
  end

  always_comb begin
    layer6 = layer5;
    {layer6[1], layer6[2]} = order_pair(layer5[1], layer5[2]);
    {layer6[3], layer6[4]} = order_pair(layer5[3], layer5[4]);
    {layer6[5], layer6[6]} = order_pair(layer5[5], layer5[6]);
  end

  // ----------------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
    end
  end

  assign done = stage_valid[STAGES-1];

  // Inner stages run only while a sort is in flight
  genk_clock_gate u_stage_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (start | stage_valid[0]),
    .test_mode (test_mode),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage1 <= layer2;
    stage2 <= layer4;
  end

  // Ranked zones, held until the next sort
  genk_clock_gate u_ranked_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage_valid[STAGES-2]),
    .test_mode (test_mode),
    .clk_gated (ranked_clk)
  );

  always_ff @(posedge ranked_clk) begin
    if (!rst_n) begin
      ranked <= '0;
    end else begin
      for (int r = 0; r < NUM_ZONES; r++) begin
        ranked[r] <= ~layer6[r][ZONE_BITS-1:0];
      end
    end
  end

endmodule
