// ----------------------------------------------------------------------
// genk_reset_ctrl.sv          Reset synchronizers and distribution
// ----------------------------------------------------------------------

module genk_reset_ctrl
  import genk_pkg::*;
(
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,
  input  logic                  test_mode,
  output logic                  core_rst_n,
  output logic [NUM_STRIPS-1:0] strip_rst_n,
  output logic                  port_rst_n,
  output logic                  port_core_rst_n,
  output logic                  port_rst_n_q,
  output logic                  port_core_rst_n_q
);

  logic core_sync_n;
  logic distribution_n;

  // Core domain
  genk_reset_sync u_core_sync (
    .clk              (clk),
    .rst_n_async      (rst_n),
    .test_mode        (test_mode),
    .rst_n_sync       (core_sync_n),
    .rst_n_registered ()
  );

  // Distribution pipeline, two stages
  always_ff @(posedge clk) begin
    distribution_n <= core_sync_n;
  end

  // One last stage for the top and one for each partition
  always_ff @(posedge clk) begin
    core_rst_n  <= distribution_n;
    strip_rst_n <= {NUM_STRIPS{distribution_n}};
  end

  // Register port domain: each reset as its synchronizer gives it, for the
  // one flip-flop that must see its assertion at once, and as a registered
  // view for the rest of the port
  genk_reset_sync u_port_sync (
    .clk              (reg_clk),
    .rst_n_async      (reg_rst_n),
    .test_mode        (test_mode),
    .rst_n_sync       (port_rst_n),
    .rst_n_registered (port_rst_n_q)
  );

  // Core reset seen from the register port, so that an acknowledge cut
  // short by a core reset is discarded there
  genk_reset_sync u_port_core_sync (
    .clk              (reg_clk),
    .rst_n_async      (rst_n),
    .test_mode        (test_mode),
    .rst_n_sync       (port_core_rst_n),
    .rst_n_registered (port_core_rst_n_q)
  );

endmodule
