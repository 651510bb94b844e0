// ----------------------------------------------------------------------
// genk_reg_port.sv            Register port, reg_clk side of handshake
// ----------------------------------------------------------------------

module genk_reg_port
  import genk_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 port_rst_n,
  input  logic                 port_core_rst_n,
  input  logic                 port_rst_n_q,
  input  logic                 port_core_rst_n_q,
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
  logic released;
  logic capture;
  logic finish;
  logic held_clk;
  logic rdata_clk;

  // Both resets are asserted asynchronously. Only reg_ack reads them as
  // their synchronizers give them, so that it falls at the first reg_clk
  // edge after either is asserted; it is one flip-flop and takes that
  // decision alone. Every other decision of the port, and both clock gate
  // enables, read the registered views, which change at a reg_clk edge.
  assign ready = port_rst_n_q & port_core_rst_n_q;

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
  // The transfer is acknowledged when reg_ack rises. The request level and
  // the done flag follow reg_ack one edge later, so a transfer stays pending
  // with its own held command until the host has seen its acknowledge, and
  // a transfer that the host has seen acknowledged is never performed again.
  // The released flag records that reg_req has been seen low since that
  // acknowledge. The acknowledged transfer ends once reg_req is low, or has
  // been, and the acknowledge synchronizer has fallen. A request still held
  // from it gets reg_ack again, as after a core reset; a request raised
  // after the release is a new transfer, captured once done has ended and
  // never acknowledged from done. A core reset keeps the three flags; a
  // port reset clears them.
  assign capture = ready & reg_req & ~request & ~done & ~reg_ack & ~ack_sync & ~ack_previous;
  assign finish  = done & ~ack_sync & (released | ~reg_req);

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n_q) begin
      request  <= 1'b0;
      done     <= 1'b0;
      released <= 1'b0;
    end else begin
      request  <= capture | (request & ~reg_ack);
      done     <= (done | reg_ack) & ~finish;
      released <= (done | reg_ack) & ~finish & (released | ~reg_req);
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= port_rst_n & port_core_rst_n
               & (ack_accept | (done & ~finish & ~(released & reg_req)));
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
