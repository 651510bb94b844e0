// ----------------------------------------------------------------------
// genk_reset_sync.sv          Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module genk_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_registered
);

  logic stage1;
  logic stage2;
  logic registered;

  // The only asynchronously reset flip-flops of the design
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Registered view of the same reset, behind the last stage. It falls at
  // the first clk edge after rst_n_async falls, as one flip-flop decides,
  // and rises one edge after stage2. Logic that takes several decisions
  // from a reset's assertion reads this view, so that they all see it at
  // the same edge.
  always_ff @(posedge clk) begin
    registered <= stage2;
  end

  // Test mode hands the reset pin straight to the logic. stage2 is low
  // whenever the pin is, so the pin is only ORed in, and with test_mode at
  // 0 no path from the pin bypasses the synchronizer.
  assign rst_n_sync       = stage2 | (test_mode & rst_n_async);
  assign rst_n_registered = test_mode ? rst_n_async : registered;

endmodule
