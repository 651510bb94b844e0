// ----------------------------------------------------------------------
// genk_reg_port.sv            Register port, reg_clk side of handshake
// ----------------------------------------------------------------------

module genk_reg_port
  import genk_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 port_rst_n,
  input  logic                 port_core_rst_n,
  input  logic                 test_mode,

  // Host side
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // Core side
  output logic                 request,
  output logic                 request_write,
  output logic [15:0]          request_addr,
  output logic [LOAD_BITS-1:0] request_wdata,
  input  logic                 acknowledge,
  input  logic [31:0]          read_data
);

  logic ready;
  logic ack_sync;
  logic ack_previous;
  logic ack_accept;
  logic done;
  logic capture;
  logic finish;
  logic done_next;
  logic held_clk;
  logic rdata_clk;

  assign ready = port_rst_n & port_core_rst_n;

  // Acknowledge synchronizer and two-edge filter
  // Both are cleared while the core is in reset, so that an acknowledge
  // that a core reset cut short is never taken for a real one.
  genk_sync u_ack_sync (
    .clk     (reg_clk),
    .clear_n (ready),
    .d       (acknowledge),
    .q       (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!ready) begin
      ack_previous <= 1'b0;
    end else begin
      ack_previous <= ack_sync;
    end
  end

  assign ack_accept = request & ack_sync & ack_previous & ready;

  // Handshake state
  assign capture   = ready & reg_req & ~request & ~done & ~ack_sync & ~ack_previous;
  assign finish    = done & ~reg_req & ~ack_sync;
  assign done_next = ack_accept | (done & ~finish);

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      done    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= capture | (request & ~ack_accept);
      done    <= done_next;
      reg_ack <= done_next & port_core_rst_n;
    end
  end

  // Held request, stable while the request level is high
  // Data bits above the widest register field are not held.
  genk_clock_gate u_held_gate (
    .clk       (reg_clk),
    .rst_n     (1'b1),
    .enable    (capture),
    .test_mode (test_mode),
    .clk_gated (held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata[LOAD_BITS-1:0];
  end

  // Read data, cleared by neither reset
  genk_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .rst_n     (1'b1),
    .enable    (ack_accept),
    .test_mode (test_mode),
    .clk_gated (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

endmodule
