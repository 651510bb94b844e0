// ----------------------------------------------------------------------
// genk_gate_reset_check.sv    Clock gate passes its reset edge
// ----------------------------------------------------------------------

module genk_gate_reset_check (
  input logic clk_gated,
  input logic rst_n
);

  bit reset_seen;
  bit reset_clocked;

  // Only gates with a reset of their own are checked
  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  // The gated registers sample the reset on a known rising edge. An edge
  // to X does not count, because in the RTL it resets the registers
  // anyway, which hides a gate that stays closed in reset.
  always @(posedge clk_gated) begin
    if (clk_gated === 1'b1 && rst_n === 1'b0) begin
      reset_clocked = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    if (reset_seen) begin
      if (reset_clocked) begin
        genk_reset_xcheck_tb.gates_checked++;
      end else begin
        genk_reset_xcheck_tb.fail($sformatf("%m: no known gated clock edge while the reset was asserted"));
      end
    end
  end

endmodule
