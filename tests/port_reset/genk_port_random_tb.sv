// ----------------------------------------------------------------------
// genk_port_random_tb.sv      Random host traffic against random resets
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module genk_port_random_tb;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  localparam time REG_HALF     = 5000;
  localparam time PERIOD       = 2 * REG_HALF;
  localparam time RESET_MIN    = 40000;
  localparam time RESET_EXTRA  = 80000;
  localparam time SAMPLE_DELAY = 3;
  localparam int  REGISTERS    = 40;
  localparam int  SHOWN_LIMIT  = 12;
  localparam int  STOP_LIMIT   = 500;

  // Handshake timing, in reg_clk periods
  localparam int  RISE_MIN     = 5;
  localparam int  RISE_MAX     = 6;
  localparam int  FALL_MAX     = 4;
  localparam int  ACK_LIMIT    = 40;

  // reg_ack stays low until the two-stage synchronizer has seen both pins
  // high for two edges. A transfer raised within four periods of a reset's
  // end is not timed, because the core may still be leaving its reset.
  localparam int  SYNC_EDGES   = 2;
  localparam int  QUIET_EDGES  = 4;

  // A transfer held through a core reset must get reg_ack again within
  // eight edges of both pins being seen high. The specification gives no
  // figure for it, so the limit is the synchronizer's two edges and the
  // six of a normal rise.
  localparam int  REACK_LIMIT  = 8;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_SHIFT       = 16'h0003;
  localparam logic [15:0] ADDR_AMB_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDR_SHOT_LEN    = 16'h0005;
  localparam logic [15:0] ADDR_UNUSED      = 16'h000B;
  localparam logic [15:0] ADDR_BREAKPOINT  = 16'h0010;
  localparam logic [15:0] ADDR_QUOTA_TABLE = 16'h0020;
  localparam logic [15:0] ADDR_LOAD_LEVEL  = 16'h0028;
  localparam logic [31:0] ID_VALUE         = 32'h4754_010F;
  localparam logic [31:0] WDATA_MASK       = 32'h07FF_FFFF;

  // ----------------------------------------------------------------------
  // Failure kinds
  // ----------------------------------------------------------------------

  // Transfer performed exactly once and acknowledged
  localparam int FAIL_UNPERFORMED  = 0;
  localparam int FAIL_TWICE        = 1;
  localparam int FAIL_AFTER_ACK    = 2;
  localparam int FAIL_SECOND_ACK   = 3;
  localparam int FAIL_NO_REACK     = 4;
  localparam int FAIL_IN_RESET     = 5;
  localparam int FAIL_ORPHAN       = 6;
  localparam int FAIL_TIMEOUT      = 7;

  // Handshake pins
  localparam int FAIL_ACK_IN_RESET = 8;
  localparam int FAIL_NO_REQUEST   = 9;
  localparam int FAIL_ACK_FELL     = 10;
  localparam int FAIL_RISE_TIME    = 11;
  localparam int FAIL_FALL_TIME    = 12;
  localparam int FAIL_ACK_UNKNOWN  = 13;

  // Data
  localparam int FAIL_COMMAND      = 14;
  localparam int FAIL_READ_DATA    = 15;
  localparam int FAIL_REGISTER     = 16;

  localparam int FAIL_KINDS        = 17;
  localparam int FAIL_FIRST_PIN    = FAIL_ACK_IN_RESET;
  localparam int FAIL_FIRST_DATA   = FAIL_COMMAND;

  localparam string FAIL_NAME [FAIL_KINDS] = '{
    "acknowledged, not performed since the core reset",
    "performed twice between core resets",
    "performed again after its acknowledge",
    "acknowledged again without a core reset",
    "held through a core reset, not acknowledged again",
    "raised in a port reset and performed",
    "access performed with no transfer to own it",
    "not acknowledged in 40 periods",
    "reg_ack high before both resets have ended",
    "reg_ack rose with reg_req low",
    "reg_ack fell while reg_req high, no reset",
    "reg_ack rose outside 5 to 6 periods",
    "reg_ack high 4 periods after reg_req fell",
    "reg_ack unknown",
    "core command differs from the transfer",
    "read data differs from the model",
    "register differs from the model"
  };

  // ----------------------------------------------------------------------
  // Case classes
  // ----------------------------------------------------------------------

  localparam int CASE_CORE_ALONE  = 0;
  localparam int CASE_PORT_ALONE  = 1;
  localparam int CASE_BOTH        = 2;
  localparam int CASE_SPLIT       = 3;
  localparam int CASE_PHASE       = 4;
  localparam int PHASES           = 8;
  localparam int CASE_READ        = CASE_PHASE + PHASES;
  localparam int CASE_WRITE       = CASE_READ + 1;
  localparam int CASE_RENEWED     = CASE_READ + 2;
  localparam int CASE_WITHDRAWN   = CASE_READ + 3;
  localparam int CASE_RAISED_IN   = CASE_READ + 4;
  localparam int CASE_FIRST_EDGE  = CASE_READ + 5;
  localparam int CASE_CUT_DONE    = CASE_READ + 6;
  localparam int CASE_CUT_DROPPED = CASE_READ + 7;
  localparam int CASE_WHILE_DONE  = CASE_READ + 8;
  localparam int CASE_REACK       = CASE_READ + 9;
  localparam int CASE_AFTER_CORE  = CASE_READ + 10;
  localparam int CASE_AFTER_PORT  = CASE_READ + 11;
  localparam int CASES            = CASE_READ + 12;

  localparam string CASE_NAME [CASES] = '{
    "rst_n alone",
    "reg_rst_n alone",
    "both resets",
    "reset split at a reg_clk edge",
    "reset fell, idle",
    "reset fell, raised",
    "reset fell, captured",
    "reset fell, core acknowledged",
    "reset fell, acknowledged and held",
    "reset fell, acknowledged and released",
    "reset fell, finishing",
    "reset fell, next raised while finishing",
    "read acknowledged",
    "write acknowledged",
    "held through a port reset, renewed",
    "withdrawn in a port reset",
    "raised in a port reset",
    "first sampled at the edge after reg_rst_n fell",
    "interrupted by a port reset, performed",
    "interrupted by a port reset, not performed",
    "raised while done high",
    "acknowledged again after a core reset",
    "raised in the cycle after rst_n rose",
    "raised in the cycle after reg_rst_n rose"
  };

  int case_count [CASES];

  // ----------------------------------------------------------------------
  // Design under test and its split elements
  // ----------------------------------------------------------------------

  `include "tb/genk_tb_dut.svh"
  `include "port_reset_elements.svh"

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // clk runs up to 1% above 900 MHz, so that its phase to reg_clk sweeps
  time clk_period;
  time clk_high;
  time clk_start;

  initial begin
    reg_clk = 1'b0;
    forever begin
      #REG_HALF reg_clk = ~reg_clk;
    end
  end

  initial begin
    clk = 1'b0;
    clk_period = time'($urandom_range(1111, 1100));
    clk_high   = clk_period / 2;
    clk_start  = time'($urandom_range(int'(clk_period) - 1, 0)) + 1;
    #clk_start;
    forever begin
      clk = 1'b1;
      #clk_high clk = 1'b0;
      #(clk_period - clk_high);
    end
  end

  function automatic bit on_clk_edge(input time value, input time margin);
    time phase;
    if (value < clk_start) begin
      return 1'b0;
    end
    phase = (value - clk_start) % clk_period;
    return phase <= margin || clk_period - phase <= margin
           || (phase >= clk_high - margin && phase <= clk_high + margin);
  endfunction

  function automatic bit on_edge(input time value);
    return value % REG_HALF == 0 || on_clk_edge(value, 0);
  endfunction

  // ----------------------------------------------------------------------
  // Transfer records
  // ----------------------------------------------------------------------

  // One record per transfer as the host presents it. A transfer held
  // through a port reset becomes a new record when the reset ends.
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    time         raise_time;
    bit          timed;
    bit          raised_in_port_reset;
    bit          interrupted;
    bit          acked;
    bit          core_reset_since_ack;
    logic [31:0] ack_data;
    int          perform_epoch;
    int          perform_count;
    int          performed_total;
  } transfer_t;

  transfer_t transfers [$];
  int        current;
  int        captured;
  int        started;
  int        core_epoch;

  function automatic string command_text(input bit write, input logic [15:0] addr, input logic [31:0] data);
    if (write) begin
      return $sformatf("write 0x%h = 0x%h", addr, data);
    end
    return $sformatf("read 0x%h", addr);
  endfunction

  function automatic string transfer_text(input int id);
    if (id < 0) begin
      return "none";
    end
    return $sformatf("#%0d %s raised %0t", id, command_text(transfers[id].write, transfers[id].addr,
                                                             transfers[id].data), transfers[id].raise_time);
  endfunction

  // ----------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------

  int    fail_count [FAIL_KINDS];
  int    total_fails;
  int    host_count;
  string recent_resets [$];

  task automatic fail(input int kind, input string message);
    string resets;
    fail_count[kind]++;
    total_fails++;
    if (total_fails <= SHOWN_LIMIT) begin
      foreach (recent_resets[i]) begin
        resets = {resets, " ", recent_resets[i]};
      end
      $display("  FAIL %0t ps: %s: %s", $time, FAIL_NAME[kind], message);
      $display("    rst_n %b reg_rst_n %b, port request %b done %b ack %b sync %b, resets:%s",
               rst_n, reg_rst_n, dut.u_reg_port.request, dut.u_reg_port.done, reg_ack,
               dut.u_reg_port.ack_sync, resets);
    end
    if (total_fails >= STOP_LIMIT) begin
      finish_run($sformatf("stopped after %0d failures", total_fails));
    end
  endtask

  // ----------------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------------

  // Each register holds the values that it may have, which is one except
  // after a write cut short by a port reset
  logic [15:0] model_addr   [REGISTERS];
  logic [31:0] model_mask   [REGISTERS];
  logic [31:0] model_reset  [REGISTERS];
  bit          model_rw     [REGISTERS];
  logic [31:0] model_values [REGISTERS][$];
  int          model_size;

  task automatic model_add(input logic [15:0] addr, input bit rw, input logic [31:0] mask,
                           input logic [31:0] reset);
    model_addr[model_size]  = addr;
    model_rw[model_size]    = rw;
    model_mask[model_size]  = mask;
    model_reset[model_size] = reset;
    model_values[model_size].delete();
    model_values[model_size].push_back(reset);
    model_size++;
  endtask

  function automatic int model_index(input logic [15:0] addr);
    for (int i = 0; i < model_size; i++) begin
      if (model_addr[i] == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic model_init();
    model_size = 0;
    model_add(ADDR_ID, 1'b0, 32'hFFFF_FFFF, ID_VALUE);
    model_add(ADDR_SHIFT, 1'b1, 32'h7, 32'd3);
    model_add(ADDR_AMB_TIMEOUT, 1'b1, 32'hFFFF, 32'd1024);
    model_add(ADDR_SHOT_LEN, 1'b1, 32'hFFFF, 32'd256);
    model_add(ADDR_UNUSED, 1'b0, 32'h0, 32'h0);
    for (int i = 0; i < 15; i++) begin
      model_add(ADDR_BREAKPOINT + 16'(i), 1'b1, 32'hFFFF, 32'hFFFF);
    end
    model_add(ADDR_BREAKPOINT + 16'd15, 1'b0, 32'h0, 32'h0);
    for (int i = 0; i < 8; i++) begin
      model_add(ADDR_QUOTA_TABLE + 16'(i), 1'b1, 32'hFFFF, 32'hFFFF);
    end
    for (int i = 0; i < 7; i++) begin
      model_add(ADDR_LOAD_LEVEL + 16'(i), 1'b1, 32'h7FF_FFFF, 32'h7FF_FFFF);
    end
  endtask

  function automatic bit model_holds(input int index, input logic [31:0] value);
    for (int k = 0; k < model_values[index].size(); k++) begin
      if (model_values[index][k] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string model_text(input int index);
    string text;
    text = "";
    for (int k = 0; k < model_values[index].size(); k++) begin
      text = {text, k == 0 ? "" : " or ", $sformatf("0x%h", model_values[index][k])};
    end
    return text;
  endfunction

  task automatic model_write(input logic [15:0] addr, input logic [31:0] data, input bit maybe);
    int index;
    logic [31:0] value;
    index = model_index(addr);
    if (index < 0 || !model_rw[index]) begin
      return;
    end
    value = data & model_mask[index];
    if (!maybe) begin
      model_values[index].delete();
    end
    if (!model_holds(index, value)) begin
      model_values[index].push_back(value);
    end
  endtask

  task automatic model_core_reset();
    for (int i = 0; i < model_size; i++) begin
      if (model_rw[i]) begin
        model_values[i].delete();
        model_values[i].push_back(model_reset[i]);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Handshake phases and events
  // ----------------------------------------------------------------------

  event raise_event;
  event capture_event;
  event ack_rise_event;
  event ack_fall_event;
  event request_fall_event;
  event reacquire_event;

  // Phase numbers follow the order of the case names
  localparam int PHASE_FINISHING = 6;

  function automatic int handshake_phase();
    if (dut.u_reg_port.done === 1'b1 && reg_ack === 1'b0 && reg_req === 1'b1) begin
      return 7;
    end
    if (reg_ack === 1'b1) begin
      return reg_req === 1'b1 ? 4 : 5;
    end
    if (dut.u_reg_port.done === 1'b1) begin
      return 6;
    end
    if (dut.u_reg_port.request === 1'b1) begin
      return dut.u_reg_port.ack_sync === 1'b1 ? 3 : 2;
    end
    return reg_req === 1'b1 ? 1 : 0;
  endfunction

  // ----------------------------------------------------------------------
  // Core side monitor
  // ----------------------------------------------------------------------

  bit checking;

  always @(posedge dut.core_rst_n) begin
    core_epoch++;
  end

  // Values before the edge: step 0 means the command has been taken, and
  // step 4 with the core out of reset completes the access
  always @(posedge clk) begin
    if (checking && dut.u_reg_block.rst_n === 1'b1) begin
      if (dut.u_reg_block.access_step[0] === 1'b1) begin
        started = captured;
        if (started < 0) begin
          fail(FAIL_ORPHAN, "access started with no capture");
        end else if (dut.u_reg_block.command_write !== transfers[started].write
                     || dut.u_reg_block.command_addr !== transfers[started].addr
                     || (transfers[started].write
                         && 32'(dut.u_reg_block.command_wdata) !== (transfers[started].data & WDATA_MASK))) begin
          fail(FAIL_COMMAND, $sformatf("core took %s for %s",
                                       command_text(dut.u_reg_block.command_write, dut.u_reg_block.command_addr,
                                                    32'(dut.u_reg_block.command_wdata)),
                                       transfer_text(started)));
        end
      end
      if (dut.u_reg_block.access_step[4] === 1'b1 && started >= 0) begin
        complete(started);
      end
    end
  end

  task automatic complete(input int id);
    transfers[id].performed_total++;
    if (transfers[id].raised_in_port_reset) begin
      fail(FAIL_IN_RESET, transfer_text(id));
    end else if (transfers[id].acked) begin
      fail(FAIL_AFTER_ACK, transfer_text(id));
    end else begin
      if (transfers[id].perform_epoch == core_epoch) begin
        transfers[id].perform_count++;
        if (transfers[id].perform_count > 1) begin
          fail(FAIL_TWICE, $sformatf("%s, %0d times", transfer_text(id), transfers[id].perform_count));
        end
      end else begin
        transfers[id].perform_epoch = core_epoch;
        transfers[id].perform_count = 1;
      end
      if (id != current && !transfers[id].interrupted) begin
        fail(FAIL_ORPHAN, $sformatf("%s performed, host presents %s", transfer_text(id), transfer_text(current)));
      end
    end

    // A write that the host has given up on may or may not have landed
    if (transfers[id].write && (transfers[id].interrupted || id != current)) begin
      model_write(transfers[id].addr, transfers[id].data, 1'b1);
    end
  endtask

  // ----------------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------------

  bit  reset_since_ack;
  int  request_low_edges;
  int  waited_edges;
  int  quiet_edges;
  time last_reset_fall;
  int  rise_latency [16];
  int  fall_latency [16];

  always @(posedge reg_clk) begin
    logic request_before;
    logic ack_before;
    logic request_pin;
    bit   pins_low;
    int   periods;

    request_before = dut.u_reg_port.request;
    ack_before     = reg_ack;
    request_pin    = reg_req;
    pins_low       = !rst_n || !reg_rst_n;
    quiet_edges    = pins_low ? 0 : quiet_edges + 1;
    #SAMPLE_DELAY;

    if (checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail(FAIL_ACK_UNKNOWN, $sformatf("reg_ack is %b", reg_ack));
      end
      if (quiet_edges <= SYNC_EDGES && reg_ack === 1'b1) begin
        fail(FAIL_ACK_IN_RESET, $sformatf("%0d edges after both pins were high", quiet_edges));
      end

      // Capture
      if (request_before !== 1'b1 && dut.u_reg_port.request === 1'b1) begin
        captured = current;
        if (current < 0 || request_pin !== 1'b1) begin
          fail(FAIL_ORPHAN, "request captured with reg_req low");
        end
        -> capture_event;
      end

      // Rise
      if (ack_before !== 1'b1 && reg_ack === 1'b1) begin
        -> ack_rise_event;
        reset_since_ack = 1'b0;
        if (current < 0 || request_pin !== 1'b1) begin
          fail(FAIL_NO_REQUEST, $sformatf("last transfer %s", transfer_text(transfers.size() - 1)));
        end else if (!transfers[current].acked) begin
          first_acknowledge(current);
        end else if (transfers[current].core_reset_since_ack) begin
          case_count[CASE_REACK]++;
          transfers[current].core_reset_since_ack = 1'b0;
          if (!transfers[current].write && reg_rdata !== transfers[current].ack_data) begin
            fail(FAIL_READ_DATA, $sformatf("%s acknowledged again with 0x%h, first 0x%h", transfer_text(current),
                                           reg_rdata, transfers[current].ack_data));
          end
        end else begin
          fail(FAIL_SECOND_ACK, transfer_text(current));
        end
      end

      // Read data held while reg_ack is high
      if (ack_before === 1'b1 && reg_ack === 1'b1 && current >= 0 && transfers[current].acked
          && !transfers[current].write && reg_rdata !== transfers[current].ack_data) begin
        fail(FAIL_READ_DATA, $sformatf("%s data changed to 0x%h under reg_ack, first 0x%h", transfer_text(current),
                                       reg_rdata, transfers[current].ack_data));
      end

      // Fall
      if (ack_before === 1'b1 && reg_ack === 1'b0) begin
        -> ack_fall_event;
        // A pin split at this edge falls just after it
        if (last_reset_fall + SAMPLE_DELAY >= $time) begin
          reset_since_ack = 1'b1;
        end
        if (request_pin === 1'b1 && !reset_since_ack) begin
          fail(FAIL_ACK_FELL, transfer_text(current));
        end
        if (!reset_since_ack && request_low_edges > 0) begin
          fall_latency[request_low_edges < 15 ? request_low_edges + 1 : 15]++;
        end
      end
      request_low_edges = (request_pin === 1'b0 && reg_ack === 1'b1) ? request_low_edges + 1 : 0;
      if (request_low_edges == FALL_MAX) begin
        fail(FAIL_FALL_TIME, transfer_text(current));
      end

      // Pending transfer
      if (current >= 0 && !transfers[current].acked && request_pin === 1'b1 && !pins_low) begin
        waited_edges++;
        if (waited_edges == ACK_LIMIT) begin
          fail(FAIL_TIMEOUT, transfer_text(current));
        end
        periods = int'(($time - SAMPLE_DELAY - transfers[current].raise_time + REG_HALF) / PERIOD);
        if (transfers[current].timed && periods >= RISE_MAX && reg_ack !== 1'b1) begin
          transfers[current].timed = 1'b0;
          fail(FAIL_RISE_TIME, $sformatf("%s, none after %0d periods", transfer_text(current), periods));
        end
      end else begin
        waited_edges = 0;
      end

      // Transfer held through a core reset
      if (current >= 0 && transfers[current].acked && transfers[current].core_reset_since_ack
          && request_pin === 1'b1 && quiet_edges >= REACK_LIMIT && reg_ack !== 1'b1) begin
        transfers[current].core_reset_since_ack = 1'b0;
        fail(FAIL_NO_REACK, transfer_text(current));
      end
    end
  end

  task automatic first_acknowledge(input int id);
    int index;
    int latency;

    transfers[id].acked    = 1'b1;
    transfers[id].ack_data = reg_rdata;
    if (transfers[id].perform_epoch != core_epoch || transfers[id].perform_count == 0) begin
      fail(FAIL_UNPERFORMED, $sformatf("%s, performed %0d times in all", transfer_text(id),
                                       transfers[id].performed_total));
    end
    latency = int'(($time - SAMPLE_DELAY - transfers[id].raise_time + REG_HALF) / PERIOD);
    if (transfers[id].timed) begin
      rise_latency[latency < 15 ? latency : 15]++;
      if (latency < RISE_MIN) begin
        fail(FAIL_RISE_TIME, $sformatf("%s, after %0d periods", transfer_text(id), latency));
      end
    end

    index = model_index(transfers[id].addr);
    if (transfers[id].write) begin
      case_count[CASE_WRITE]++;
      model_write(transfers[id].addr, transfers[id].data, 1'b0);
    end else begin
      case_count[CASE_READ]++;
      if (!model_holds(index, reg_rdata)) begin
        fail(FAIL_READ_DATA, $sformatf("%s returned 0x%h, model holds %s", transfer_text(id), reg_rdata,
                                       model_text(index)));
      end
      model_values[index].delete();
      model_values[index].push_back(reg_rdata);
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset pins as seen by the model
  // ----------------------------------------------------------------------

  time port_reset_fall;
  time core_reset_rise;
  time port_reset_rise;

  // A pin that falls just after a rising edge is taken after the port
  // monitor has sampled that edge, so that an acknowledge given at the
  // edge counts as given before the reset
  task automatic after_sample();
    time phase;
    phase = $time % PERIOD;
    if (phase >= REG_HALF && phase <= REG_HALF + SAMPLE_DELAY) begin
      #(REG_HALF + SAMPLE_DELAY + 1 - phase);
    end
  endtask

  always @(negedge rst_n) begin
    after_sample();
    if (checking) begin
      model_core_reset();
      reset_since_ack = 1'b1;
      if (current >= 0) begin
        transfers[current].timed = 1'b0;
        if (transfers[current].acked) begin
          transfers[current].core_reset_since_ack = 1'b1;
        end
      end
    end
  end

  // A write in flight when the port reset falls may or may not be performed
  always @(negedge reg_rst_n) begin
    port_reset_fall = $time;
    after_sample();
    if (checking) begin
      reset_since_ack = 1'b1;
      if (current >= 0) begin
        transfers[current].timed = 1'b0;
        if (!transfers[current].acked && reg_req === 1'b1) begin
          transfers[current].interrupted = 1'b1;
          if (transfers[current].write) begin
            model_write(transfers[current].addr, transfers[current].data, 1'b1);
          end
        end
      end
    end
  end

  always @(negedge rst_n or negedge reg_rst_n) begin
    last_reset_fall = $time;
  end

  always @(posedge rst_n) begin
    core_reset_rise = $time;
  end

  always @(posedge reg_rst_n) begin
    port_reset_rise = $time;
  end

  // ----------------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------------

  localparam int HOST_IDLE     = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_HOLD     = 2;
  localparam int HOST_WAIT_LOW = 3;

  int          host_state;
  int          host_delay;
  int          transfer_target;
  bit          host_in_port_reset;
  bit          host_withdraws;
  int          withdraw_delay;
  bit          repeat_pending;
  bit          repeat_write;
  logic [15:0] repeat_addr;
  logic [31:0] repeat_data;

  function automatic logic [15:0] random_address();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 60) return ADDR_BREAKPOINT + 16'($urandom_range(14, 0));
    if (choice < 72) return ADDR_QUOTA_TABLE + 16'($urandom_range(7, 0));
    if (choice < 84) return ADDR_LOAD_LEVEL + 16'($urandom_range(6, 0));
    if (choice < 88) return ADDR_AMB_TIMEOUT;
    if (choice < 92) return ADDR_SHOT_LEN;
    if (choice < 94) return ADDR_SHIFT;
    if (choice < 96) return ADDR_ID;
    if (choice < 98) return ADDR_UNUSED;
    return ADDR_BREAKPOINT + 16'd15;
  endfunction

  // The host drives mid-cycle what it launched at the rising edge before.
  // A port reset that falls after that edge finds the transfer in flight
  // (interface 6.2).
  task automatic host_raise(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit renewal);
    transfer_t record;
    record = '{default: 0};
    record.write         = write;
    record.addr          = addr;
    record.data          = write ? data : 32'h0;
    record.raise_time    = $time;
    record.perform_epoch = -1;
    record.timed         = rst_n && reg_rst_n && quiet_edges >= QUIET_EDGES && !renewal;

    if (!reg_rst_n && port_reset_fall > $time - REG_HALF) begin
      record.interrupted = 1'b1;
      case_count[CASE_FIRST_EDGE]++;
      if (write) begin
        model_write(addr, data, 1'b1);
      end
    end else if (!reg_rst_n) begin
      record.raised_in_port_reset = 1'b1;
      case_count[CASE_RAISED_IN]++;
    end
    if (!renewal && rst_n && $time - core_reset_rise < PERIOD) begin
      case_count[CASE_AFTER_CORE]++;
    end
    if (!renewal && reg_rst_n && $time - port_reset_rise < PERIOD) begin
      case_count[CASE_AFTER_PORT]++;
    end
    transfers.push_back(record);
    current = transfers.size() - 1;
    if (dut.u_reg_port.done === 1'b1) begin
      case_count[CASE_WHILE_DONE]++;
      -> reacquire_event;
    end
    reg_write  = write;
    reg_addr   = addr;
    reg_wdata  = record.data;
    reg_req    = 1'b1;
    host_state = HOST_WAIT_ACK;
    host_count++;
    -> raise_event;
  endtask

  task automatic host_new_transfer();
    if (repeat_pending) begin
      repeat_pending = 1'b0;
      host_raise(repeat_write, repeat_addr, repeat_data, 1'b0);
    end else begin
      host_raise($urandom_range(1, 0), random_address(), $urandom(), 1'b0);
    end
  endtask

  // Mostly 0 to 3 periods, now and then long enough to outlast a reset
  function automatic int host_hold_delay();
    if ($urandom_range(3, 0) == 0) begin
      return $urandom_range(30, 8);
    end
    return $urandom_range(3, 0);
  endfunction

  task automatic host_lower();
    reg_req    = 1'b0;
    host_state = HOST_WAIT_LOW;
    -> request_fall_event;
  endtask

  // The host acts mid-cycle, from what it sees there. It knows of a port
  // reset, which it asserts itself, but not of a core reset.
  task automatic host_step();
    // Port reset begins
    if (!reg_rst_n && !host_in_port_reset) begin
      host_in_port_reset = 1'b1;
      host_withdraws     = $urandom_range(1, 0);
      withdraw_delay     = $urandom_range(4, 0);
    end

    // Port reset ends: a request still high is a new transfer
    if (reg_rst_n && host_in_port_reset) begin
      host_in_port_reset = 1'b0;
      if (reg_req === 1'b1) begin
        host_raise(transfers[current].write, transfers[current].addr, transfers[current].data, 1'b1);
        case_count[CASE_RENEWED]++;
        return;
      end
    end

    // Withdrawal in a port reset, with the transfer repeated if unacknowledged
    if (host_in_port_reset && host_withdraws && reg_req === 1'b1) begin
      if (withdraw_delay > 0) begin
        withdraw_delay--;
      end else begin
        case_count[CASE_WITHDRAWN]++;
        if (!transfers[current].acked) begin
          repeat_pending = $urandom_range(3, 0) != 0;
          repeat_write   = transfers[current].write;
          repeat_addr    = transfers[current].addr;
          repeat_data    = transfers[current].data;
        end
        reg_req    = 1'b0;
        host_state = HOST_IDLE;
        host_delay = $urandom_range(3, 0);
        current    = -1;
        -> request_fall_event;
        return;
      end
    end

    case (host_state)
      HOST_IDLE: begin
        if (host_delay > 0) begin
          host_delay--;
        end else if (host_count < transfer_target || repeat_pending) begin
          host_new_transfer();
        end
      end
      HOST_WAIT_ACK: begin
        if (reg_ack === 1'b1) begin
          host_delay = host_hold_delay();
          host_state = HOST_HOLD;
          if (host_delay == 0) begin
            host_lower();
          end else begin
            host_delay--;
          end
        end
      end
      HOST_HOLD: begin
        if (host_delay > 0) begin
          host_delay--;
        end else begin
          host_lower();
        end
      end
      HOST_WAIT_LOW: begin
        if (reg_ack === 1'b0) begin
          host_delay = $urandom_range(3, 0);
          host_state = HOST_IDLE;
          current    = -1;
          if (host_delay == 0 && host_count < transfer_target) begin
            host_new_transfer();
          end else if (host_delay > 0) begin
            host_delay--;
          end
        end
      end
      default: ;
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Reset generator
  // ----------------------------------------------------------------------

  bit resets_on;
  bit generator_busy;

  // Time at or after a base, uniform or within 40 ps of a reg_clk edge
  function automatic time pick_time(input time base);
    time value;
    time edge_time;
    int  anchor;
    anchor = $urandom_range(2, 0);
    if (anchor == 0) begin
      value = base + time'($urandom_range(int'(PERIOD) - 1, 0));
    end else begin
      edge_time = (base / PERIOD + 1) * PERIOD + (anchor == 1 ? REG_HALF : 0);
      if ($urandom_range(1, 0)) begin
        value = edge_time + time'($urandom_range(40, 1));
      end else begin
        value = edge_time - time'($urandom_range(40, 1));
      end
      if (value < base) begin
        value = value + PERIOD;
      end
    end
    while (on_edge(value)) begin
      value++;
    end
    return value;
  endfunction

  task automatic set_pin(input bit core, input logic value);
    if (core) begin
      rst_n = value;
    end else begin
      reg_rst_n = value;
    end
  endtask

  // One reset pin, optionally split at the edge before its fall
  task automatic pulse(input bit core, input time fall, input time length, input int split);
    time release_time;
    int  phase;

    #(fall - $time);
    set_pin(core, 1'b0);
    phase = handshake_phase();
    case_count[CASE_PHASE + phase]++;
    recent_resets.push_back($sformatf("%s@%0t", core ? "rst_n" : "reg_rst_n", $time));
    if (recent_resets.size() > 8) begin
      void'(recent_resets.pop_front());
    end

    // Split elements
    if (split != 0) begin
      #1;
      case_count[CASE_SPLIT]++;
      foreach (ELEMENT_NAME[index]) begin
        if ((core ? ELEMENT_OF_RST_N[index] : ELEMENT_OF_REG_RST_N[index])
            && (index == ELEMENT_ACK ? split[0] : split[1])) begin
          element_set(index, '0);
        end
      end
    end

    release_time = pick_time(fall + length - PERIOD / 2);
    if (release_time < fall + length) begin
      release_time = release_time + PERIOD;
    end
    #(release_time - $time);
    set_pin(core, 1'b1);
  endtask

  function automatic time reset_length();
    if ($urandom_range(2, 0) == 0) begin
      return RESET_MIN;
    end
    return RESET_MIN + time'($urandom_range(int'(RESET_EXTRA), 0));
  endfunction

  // A reset that cuts an acknowledged transfer short leaves done high with
  // reg_ack low for one or two edges. The second pin is aimed at that
  // window, or falls four periods after the first where none comes.
  task automatic finishing_time(input time after, output time fall);
    #(after - $time);
    fall = 0;
    for (int i = 0; i < 4 && fall == 0; i++) begin
      @(posedge reg_clk);
      #(SAMPLE_DELAY + 1);
      if (handshake_phase() >= PHASE_FINISHING) begin
        fall = $time + time'($urandom_range(int'(PERIOD) - 10, 1));
        while (on_edge(fall)) begin
          fall++;
        end
      end
    end
    if (fall == 0) begin
      fall = pick_time($time);
    end
  endtask

  task automatic reset_episode();
    int  kind;
    int  trigger;
    int  split;
    time first_fall;
    time second_fall;
    time first_length;
    time second_length;
    bit  first_core;
    time rising_edge;
    int  second_mode;

    // Trigger at a point of the handshake
    trigger = $urandom_range(9, 0);
    fork
      begin
        case (trigger)
          0: @(raise_event);
          1: @(capture_event);
          2: @(posedge dut.u_reg_block.access_step[0]);
          3: @(posedge dut.u_reg_block.acknowledge);
          4, 5: @(ack_rise_event);
          6, 7: @(request_fall_event);
          8: @(ack_fall_event);
          default: @(reacquire_event or raise_event);
        endcase
      end
      begin
        #(60 * PERIOD);
      end
    join_any
    disable fork;

    // Kind, numbered as its case class, and the pins' times
    kind          = $urandom_range(2, 0);
    first_core    = kind == CASE_CORE_ALONE ? 1'b1 : kind == CASE_PORT_ALONE ? 1'b0 : $urandom_range(1, 0);
    first_fall    = pick_time($time + time'($urandom_range(3, 0)) * PERIOD);
    first_length  = reset_length();
    second_length = reset_length();
    second_mode   = $urandom_range(2, 0);
    if (second_mode == 0) begin
      second_fall = pick_time(first_fall + time'($urandom_range(int'(first_length) + 20000, 0)));
    end else begin
      second_fall = pick_time(first_fall + time'($urandom_range(3, 0)) * PERIOD);
    end
    case_count[kind]++;

    // Split at a reg_clk rising edge: the pin falls 1 ps after it and the
    // chosen elements are set 1 ps later, before the monitor samples
    split = 0;
    if ($urandom_range(4, 0) == 0) begin
      rising_edge = ((first_fall - REG_HALF) / PERIOD) * PERIOD + REG_HALF;
      if (rising_edge > $time && !on_clk_edge(rising_edge, 5)) begin
        first_fall = rising_edge + 1;
        split      = $urandom_range(3, 1);
      end
    end

    if (kind == CASE_BOTH) begin
      fork
        pulse(first_core, first_fall, first_length, split);
        begin
          if (second_mode == 2) begin
            finishing_time(first_fall, second_fall);
          end
          pulse(!first_core, second_fall, second_length, 0);
        end
      join
    end else begin
      pulse(first_core, first_fall, first_length, split);
    end
  endtask

  initial begin
    wait (resets_on);
    while (resets_on) begin
      generator_busy = 1'b1;
      if ($urandom_range(1, 0) == 0) begin
        #(time'($urandom_range(40, 10)) * PERIOD);
      end
      reset_episode();
      #(time'($urandom_range(3, 0)) * PERIOD);
      generator_busy = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Register check against the model
  // ----------------------------------------------------------------------

  task automatic check_registers();
    logic [31:0] value;
    for (int i = 0; i < model_size; i++) begin
      if (!model_rw[i]) begin
        continue;
      end
      value = 32'hDEAD_BEEF;
      if (model_addr[i] == ADDR_SHIFT) value = 32'(dut.u_reg_block.shift);
      if (model_addr[i] == ADDR_AMB_TIMEOUT) value = 32'(dut.u_reg_block.amb_timeout);
      if (model_addr[i] == ADDR_SHOT_LEN) value = 32'(dut.u_reg_block.shot_len);
      for (int k = 0; k < 15; k++) begin
        if (model_addr[i] == ADDR_BREAKPOINT + 16'(k)) value = 32'(dut.u_reg_block.breakpoint[k]);
      end
      for (int k = 0; k < 8; k++) begin
        if (model_addr[i] == ADDR_QUOTA_TABLE + 16'(k)) value = 32'(dut.u_reg_block.quota_table[k]);
      end
      for (int k = 0; k < 7; k++) begin
        if (model_addr[i] == ADDR_LOAD_LEVEL + 16'(k)) value = 32'(dut.u_reg_block.load_level[k]);
      end
      if (!model_holds(i, value)) begin
        fail(FAIL_REGISTER, $sformatf("0x%h holds 0x%h, model holds %s", model_addr[i], value, model_text(i)));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 50) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic finish_run(input string stop_reason);
    int pin_fails;
    int data_fails;
    int missed;

    foreach (transfers[id]) begin
      if (transfers[id].interrupted) begin
        case_count[transfers[id].performed_total > 0 ? CASE_CUT_DONE : CASE_CUT_DROPPED]++;
      end
    end

    $display("clk period %0d ps, first edge %0d ps", clk_period, clk_start);
    $display("transfers raised %0d", host_count);
    foreach (case_count[index]) begin
      $display("case %s %6d", padded(CASE_NAME[index]), case_count[index]);
      if (case_count[index] == 0) begin
        missed++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (rise_latency[i] != 0) $display("timing reg_ack rose %0d periods after the raise: %0d", i, rise_latency[i]);
    end
    for (int i = 0; i < 16; i++) begin
      if (fall_latency[i] != 0) $display("timing reg_ack fell %0d edges after reg_req was seen low: %0d", i,
                                         fall_latency[i]);
    end
    foreach (fail_count[index]) begin
      if (fail_count[index] != 0) begin
        $display("failure %s %6d", padded(FAIL_NAME[index]), fail_count[index]);
      end
      if (index >= FAIL_FIRST_DATA) begin
        data_fails += fail_count[index];
      end else if (index >= FAIL_FIRST_PIN) begin
        pin_fails += fail_count[index];
      end
    end
    $display("failures: transfer %0d, handshake %0d, data %0d", total_fails - pin_fails - data_fails, pin_fails,
             data_fails);

    if (stop_reason != "") begin
      $error("%s", stop_reason);
      $display("PORT RANDOM FAIL: %s", stop_reason);
    end else if (total_fails != 0) begin
      $error("%0d failures", total_fails);
      $display("PORT RANDOM FAIL: %0d failures in %0d transfers", total_fails, host_count);
    end else if (missed != 0) begin
      $error("%0d case classes not reached", missed);
      $display("PORT RANDOM FAIL: %0d of %0d case classes not reached", missed, CASES);
    end else begin
      $display("PORT RANDOM PASS: %0d transfers, %0d case classes", host_count, CASES);
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int transfer_limit;

    $assertoff(0, dut);
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    pix_amb_valid = '0;
    pix_amb_first = '0;
    pix_amb_data  = '0;
    pix_evt       = '0;
    current       = -1;
    captured      = -1;
    started       = -1;
    host_state    = HOST_IDLE;
    if (!$value$plusargs("transfers=%d", transfer_limit)) begin
      transfer_limit = 3000;
    end
    model_init();

    // Watchdog, for a handshake that hangs
    fork
      begin
        #(time'(transfer_limit + 100) * 200 * PERIOD);
        finish_run("watchdog expired");
      end
    join_none

    #(RESET_MIN + 3 * PERIOD + REG_HALF / 2);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    $asserton(0, dut);
    checking        = 1'b1;
    transfer_target = transfer_limit;
    resets_on       = 1'b1;

    // Traffic under resets
    while (host_count < transfer_target) begin
      @(negedge reg_clk);
      host_step();
    end
    resets_on = 1'b0;

    // Drain: let the last reset end and the last transfer finish
    while (generator_busy || !(rst_n && reg_rst_n) || host_state != HOST_IDLE || repeat_pending) begin
      @(negedge reg_clk);
      host_step();
    end
    repeat (8) @(negedge reg_clk);
    check_registers();

    // Read every register back
    for (int i = 0; i < model_size; i++) begin
      transfer_target = host_count + 1;
      @(negedge reg_clk);
      host_raise(1'b0, model_addr[i], 32'h0, 1'b0);
      do begin
        @(negedge reg_clk);
        host_step();
      end while (host_state != HOST_IDLE);
    end
    repeat (8) @(negedge reg_clk);

    finish_run("");
  end

endmodule
