// ----------------------------------------------------------------------
// genk_tb_plan.sv             Pixel readout answer to one ambient command
// ----------------------------------------------------------------------

import genk_tb_pkg::*;

class genk_tb_plan;

  // Beat stream per partition
  bit answer        [STRIPS];
  int start_delay   [STRIPS];
  int beats         [STRIPS];
  bit mark_first    [STRIPS];
  int restart_every [STRIPS];
  int remark_at     [STRIPS];
  int remark_again  [STRIPS];
  int gap_percent   [STRIPS];
  int pause_at      [STRIPS];
  int pause_length  [STRIPS];

  // Ambient counts: base per zone, offset per byte, noise, and one more
  // for the first pixels of a zone
  int base   [STRIPS][ZONES];
  int offset [STRIPS][8];
  int noise  [STRIPS];
  int raised [STRIPS][ZONES];

  function new();
    for (int p = 0; p < STRIPS; p++) begin
      answer[p]        = 1;
      start_delay[p]   = 0;
      beats[p]         = BEATS;
      mark_first[p]    = 1;
      restart_every[p] = 0;
      remark_at[p]     = -1;
      remark_again[p]  = -1;
      gap_percent[p]   = 0;
      pause_at[p]      = -1;
      pause_length[p]  = 0;
      noise[p]         = 0;
      for (int z = 0; z < ZONES; z++) begin
        base[p][z]   = 0;
        raised[p][z] = 0;
      end
      for (int b = 0; b < 8; b++)
        offset[p][b] = 0;
    end
  endfunction

  function genk_tb_plan copy();
    genk_tb_plan result;
    result = new();
    for (int p = 0; p < STRIPS; p++) begin
      result.answer[p]        = answer[p];
      result.start_delay[p]   = start_delay[p];
      result.beats[p]         = beats[p];
      result.mark_first[p]    = mark_first[p];
      result.restart_every[p] = restart_every[p];
      result.remark_at[p]     = remark_at[p];
      result.remark_again[p]  = remark_again[p];
      result.gap_percent[p]   = gap_percent[p];
      result.pause_at[p]      = pause_at[p];
      result.pause_length[p]  = pause_length[p];
      result.noise[p]         = noise[p];
      for (int z = 0; z < ZONES; z++) begin
        result.base[p][z]   = base[p][z];
        result.raised[p][z] = raised[p][z];
      end
      for (int b = 0; b < 8; b++)
        result.offset[p][b] = offset[p][b];
    end
    return result;
  endfunction

  function void set_count(int count);
    for (int p = 0; p < STRIPS; p++) begin
      noise[p] = 0;
      for (int z = 0; z < ZONES; z++)
        base[p][z] = count;
      for (int b = 0; b < 8; b++)
        offset[p][b] = 0;
    end
  endfunction

  // Daylight scene: brighter towards the east and the upper zones
  function void set_scene(genk_tb_random random, int level);
    for (int p = 0; p < STRIPS; p++) begin
      noise[p] = 6;
      for (int z = 0; z < ZONES; z++)
        base[p][z] = level + 6 * p + 9 * z + random.below(40);
      for (int b = 0; b < 8; b++)
        offset[p][b] = random.between(-4, 4);
    end
  endfunction

  function logic [7:0] count(int partition, int beat, int byte_index, genk_tb_random random);
    int value;
    value = base[partition][(beat / BEATS_PER_ZONE) % ZONES] + offset[partition][byte_index];
    if ((beat % BEATS_PER_ZONE) * 8 + byte_index < raised[partition][(beat / BEATS_PER_ZONE) % ZONES])
      value++;
    if (noise[partition] > 0)
      value += random.between(-noise[partition], noise[partition]);
    if (value < 0)
      value = 0;
    if (value > 255)
      value = 255;
    return 8'(value);
  endfunction

endclass
