// ----------------------------------------------------------------------
// genk_amb_intake.sv          Ambient beat intake and refresh numbering
// ----------------------------------------------------------------------

module genk_amb_intake
  import genk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         pix_amb_valid,
  input  logic                         pix_amb_first,
  input  logic [AMB_BITS-1:0]          pix_amb_data,
  input  logic                         ctl_amb_open,

  output logic                         beat_accept,
  output logic [$clog2(BEATS)-1:0]     beat_number,
  output logic                         beat_load,
  output logic [AMB_BITS-1:0]          beat_counts,
  output logic                         beat_drop,

  output logic                         refresh_short,
  output logic [$clog2(NUM_ZONES)-1:0] short_zone,

  output logic                         first_refresh,
  output logic                         last_short
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int ZONE_BITS = $clog2(NUM_ZONES);

  // ----------------------------------------------------------------------
  // South-edge registers
  // ----------------------------------------------------------------------

  logic                amb_valid;
  logic                amb_first;
  logic                amb_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amb_valid <= 1'b0;
      amb_first <= 1'b0;
      amb_open  <= 1'b0;
    end else begin
      amb_valid <= pix_amb_valid;
      amb_first <= pix_amb_first;
      amb_open  <= ctl_amb_open;
    end
  end

  always_ff @(posedge clk) begin
    beat_counts <= pix_amb_data;
  end

  // ----------------------------------------------------------------------
  // Beat numbering
  // ----------------------------------------------------------------------

  logic                 active;
  logic [BEAT_BITS-1:0] last_beat;
  logic [BEAT_BITS-1:0] next_beat;
  logic                 start;
  logic                 advance;
  logic                 complete;

  assign next_beat = last_beat + 1'b1;
  assign start     = amb_valid & amb_open & amb_first;
  assign advance   = amb_valid & amb_open & ~amb_first & active;
  assign complete  = advance & (next_beat == BEAT_BITS'(BEATS - 1));

  assign beat_accept = start | advance;
  assign beat_number = start ? '0 : next_beat;
  assign beat_load   = first_refresh;
  assign beat_drop   = amb_valid & ~beat_accept;

  // A first mark or a closed window ends the refresh in progress. The
  // zones from the one holding the next beat onwards were never reported.
  assign refresh_short = active & (start | ~amb_open);
  assign short_zone    = next_beat[BEAT_BITS-1 -: ZONE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      last_beat     <= '0;
      first_refresh <= 1'b1;
      last_short    <= 1'b0;
    end else begin
      if (beat_accept) begin
        last_beat <= beat_number;
      end

      if (start) begin
        active <= 1'b1;
      end else if (complete || !amb_open) begin
        active <= 1'b0;
      end

      if (complete) begin
        first_refresh <= 1'b0;
        last_short    <= 1'b0;
      end else if (refresh_short) begin
        last_short <= 1'b1;
      end
    end
  end

endmodule
