// ----------------------------------------------------------------------
// genk_tb_host.sv             Register port host of the testbench
// ----------------------------------------------------------------------

import genk_tb_pkg::*;

class genk_tb_host;

  typedef enum int {HOST_IDLE, HOST_WAIT_ACK, HOST_WAIT_LOW} host_state_t;

  // Port drive
  bit          req;
  bit          write;
  logic [15:0] addr;
  logic [31:0] wdata;

  // Transfer
  host_state_t state;
  bit          pending;
  bit          finished;
  bit          abandoned;
  logic [31:0] rdata;
  int          request_cycle;
  int          acknowledge_cycle;
  int          request_time_ps;
  int          acknowledge_time_ps;
  int          wait_edges;
  int          timeouts;

  function new();
    req        = 0;
    write      = 0;
    addr       = '0;
    wdata      = '0;
    state      = HOST_IDLE;
    pending    = 0;
    finished   = 0;
    abandoned  = 0;
    rdata      = '0;
    request_cycle  = 0;
    acknowledge_cycle  = 0;
    request_time_ps = 0;
    acknowledge_time_ps = 0;
    wait_edges = 0;
    timeouts   = 0;
  endfunction

  function void start(bit is_write, logic [15:0] address, logic [31:0] data);
    write     = is_write;
    addr      = address;
    wdata     = is_write ? data : 32'h0;
    pending   = 1;
    finished  = 0;
    abandoned = 0;
  endfunction

  function bit busy();
    return pending || state != HOST_IDLE;
  endfunction

  function host_drive_t drive(int event_code);
    host_drive_t result;
    result.code  = 3'(event_code);
    result.req   = req;
    result.write = write;
    result.addr  = addr;
    result.wdata = wdata;
    return result;
  endfunction

  // One reg_clk cycle, sampled mid-cycle
  function host_drive_t step(bit in_reset, logic ack, logic [31:0] data, int cycle, int now_ps);
    int event_code;
    event_code = 0;
    if (in_reset) begin
      if (state == HOST_WAIT_ACK) begin
        abandoned  = 1;
        finished   = 1;
        event_code = 4;
      end else if (state == HOST_WAIT_LOW) begin
        finished = 1;
      end
      req   = 0;
      state = HOST_IDLE;
      return drive(event_code);
    end

    case (state)
      HOST_IDLE: begin
        if (pending) begin
          pending     = 0;
          req         = 1;
          request_cycle   = cycle;
          request_time_ps = now_ps;
          wait_edges  = 0;
          state       = HOST_WAIT_ACK;
          event_code  = 1;
        end
      end
      HOST_WAIT_ACK: begin
        wait_edges++;
        if (ack === 1'b1) begin
          rdata       = data;
          acknowledge_cycle   = cycle;
          acknowledge_time_ps = now_ps;
          req         = 0;
          wait_edges  = 0;
          state       = HOST_WAIT_LOW;
          event_code  = 2;
        end
      end
      HOST_WAIT_LOW: begin
        wait_edges++;
        if (ack === 1'b0) begin
          state    = HOST_IDLE;
          finished = 1;
        end
      end
      default: state = HOST_IDLE;
    endcase

    if (state != HOST_IDLE && wait_edges > 400) begin
      timeouts++;
      req      = 0;
      state    = HOST_IDLE;
      finished = 1;
      event_code = 3;
    end
    return drive(event_code);
  endfunction

endclass
