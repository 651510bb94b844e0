// ----------------------------------------------------------------------
// genk_ram_threshold.sv       Threshold copy, one 256x32 single port
// ----------------------------------------------------------------------

module genk_ram_threshold (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic write_request;

  // The write takes the port if a read comes in the same cycle. The shot
  // windows are held closed until the last threshold write, so the two
  // should never meet.
  assign write_request = write_enable & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (write_request | read_enable),
    .we_in   (write_request),
    .addr_in (write_request ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
