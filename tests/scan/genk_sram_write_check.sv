// ----------------------------------------------------------------------
// genk_sram_write_check.sv    No SRAM write while scan_en is high
// ----------------------------------------------------------------------

module genk_sram_write_check (
  input logic clk,
  input logic write_enable
);

  initial begin
    genk_scan_shift_tb.srams_checked++;
  end

  always @(posedge clk) begin
    if (genk_scan_shift_tb.scan_en && write_enable !== 1'b0) begin
      genk_scan_shift_tb.fail($sformatf("%m: write enable is %b while scan_en is high", write_enable));
    end
  end

endmodule
