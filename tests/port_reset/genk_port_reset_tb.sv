// ----------------------------------------------------------------------
// genk_port_reset_tb.sv       Reset assertion split at a port edge
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module genk_port_reset_tb;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  // reg_clk runs at exactly nine clk periods (9999 ps), so every replay
  // meets the same phase of clk. Both clk edges stay 278 ps away from every
  // reg_clk rising edge, so moving a reset pin across that edge moves no
  // clk decision.
  localparam time REG_CLK_LOW  = 4999;
  localparam time REG_CLK_HIGH = 5000;
  localparam time PERIOD       = REG_CLK_LOW + REG_CLK_HIGH;
  localparam time CLK_START    = 833;
  localparam time CLK_HIGH     = 555;
  localparam time CLK_LOW      = 556;

  localparam time RESET_LENGTH = 40000;
  localparam time SPLIT        = 30;
  localparam time FORCE_DELAY  = 10;
  localparam time RELEASE      = 42500;
  localparam int  ACK_LIMIT    = 40;
  localparam int  HOLD_CYCLES  = 2;
  localparam int  QUIET_CYCLES = 4;

  // Registers and values from the register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_BREAKPOINT3 = 16'h0013;
  localparam logic [15:0] ADDR_BREAKPOINT7 = 16'h0017;
  localparam logic [31:0] ID_VALUE         = 32'h4754_010F;
  localparam logic [31:0] NEW_DATA         = 32'h0000_1234;
  localparam logic [31:0] OLD_DATA         = 32'h0000_0042;
  localparam logic [31:0] BREAKPOINT_RESET = 32'h0000_FFFF;
  localparam int          WDATA_BITS       = 27;

  // Scenario kinds
  localparam int CALIBRATE = 0;
  localparam int AFTER     = 1;
  localparam int BEFORE    = 2;
  localparam int COMBINED  = 3;
  localparam int REACQUIRE = 4;

  // ----------------------------------------------------------------------
  // Design under test and its split elements
  // ----------------------------------------------------------------------

  `include "tb/genk_tb_dut.svh"
  `include "port_reset_elements.svh"

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  initial begin
    reg_clk = 1'b0;
    forever begin
      #REG_CLK_LOW  reg_clk = 1'b1;
      #REG_CLK_HIGH reg_clk = 1'b0;
    end
  end

  initial begin
    clk = 1'b0;
    #CLK_START;
    forever begin
      clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
      #CLK_LOW;
    end
  end

  // ----------------------------------------------------------------------
  // Scenario state
  // ----------------------------------------------------------------------

  // Selection and report
  string       selected;
  int          shown_limit;
  int          message_limit;

  // Case
  bit          core_case;
  bit          write_case;
  bit          accept_case;
  string       case_name;

  // Scenario
  int          kind;
  bit          checking;
  bit          injected;
  bit          ack_forced;
  time         edge_zero;
  time         release_time;
  time         core_fall_time;
  longint      signature;
  int          scenario_errors;
  string       first_messages;

  // Host transfer
  bit          in_flight;
  bit          host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] expect_rdata;
  bit          acknowledged;
  bit          performed;
  time         performed_time;
  bit          ack_cut;
  bit          early_ack;
  int          post_reset_accesses;

  // Port samples
  logic        req_at_edge;
  time         edge_time;
  logic        last_ack;

  task automatic fail(input string message);
    scenario_errors++;
    if (scenario_errors <= message_limit) begin
      first_messages = {first_messages, $sformatf("\n    %0t ps: %s", $time, message)};
    end
  endtask

  function automatic void mix(input logic [63:0] value);
    signature = (signature ^ longint'(value)) * 64'h0000_0100_0000_01B3;
  endfunction

  function automatic string command_text(input logic write, input logic [15:0] address,
                                         input logic [31:0] data);
    if (write === 1'b1) begin
      return $sformatf("write 0x%h = 0x%h", address, data[WDATA_BITS-1:0]);
    end
    return $sformatf("read 0x%h%s", address, write === 1'b0 ? "" : " (write flag unknown)");
  endfunction

  // ----------------------------------------------------------------------
  // Access monitor on the core side
  // ----------------------------------------------------------------------

  // Every access that the register block starts must carry the command of
  // the host's transfer in flight.
  always @(posedge clk) begin
    if (checking && dut.u_reg_block.access_step[0] === 1'b1) begin
      logic        write;
      logic [15:0] address;
      logic [31:0] data;
      write   = dut.u_reg_block.command_write;
      address = dut.u_reg_block.command_addr;
      data    = 32'(dut.u_reg_block.command_wdata);
      mix({15'd0, write, address, 32'($time - edge_zero)});
      mix(64'(data));

      if (!in_flight || acknowledged) begin
        fail($sformatf("access %s started with no unacknowledged transfer in flight",
                       command_text(write, address, data)));
      end else if (write !== host_write || address !== host_addr
                   || (host_write && data[WDATA_BITS-1:0] !== host_wdata[WDATA_BITS-1:0])) begin
        fail($sformatf("access %s started, host's transfer in flight is %s",
                       command_text(write, address, data), command_text(host_write, host_addr, host_wdata)));
      end else if (rst_n === 1'b1) begin
        performed      = 1'b1;
        performed_time = $time;
        if (injected && core_case && release_time != 0 && $time > release_time) begin
          post_reset_accesses++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------------

  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
    edge_time   = $time;
  end

  // reg_ack and reg_rdata are sampled mid-cycle, for the edge before
  always @(negedge reg_clk) begin
    logic ack;
    bit   in_window;
    time  window_start;

    ack = reg_ack;
    mix({30'd0, req_at_edge, reg_ack, reg_rdata});

    if (checking) begin
      // Low from the first edge after the reset pin falls to the first
      // edge after it rises, which the synchronizer still holds in reset
      window_start = (kind == BEFORE || kind == REACQUIRE || ack_forced) ? edge_zero : edge_zero + PERIOD;
      in_window    = injected && release_time != 0
                     && edge_time >= window_start && edge_time < release_time + PERIOD;

      if (ack !== 1'b0 && ack !== 1'b1) begin
        fail($sformatf("reg_ack is %b", ack));
      end else if (in_window && ack) begin
        fail($sformatf("reg_ack high after the edge at %0t ps, %0d edges after %s fell",
                       edge_time, (edge_time - edge_zero) / PERIOD, core_case ? "rst_n" : "reg_rst_n"));
      end

      if (injected && edge_time == edge_zero && ack === 1'b1) begin
        early_ack = 1'b1;
      end

      // Rise
      if (ack === 1'b1 && last_ack !== 1'b1) begin
        if (req_at_edge !== 1'b1) begin
          fail("reg_ack rose with no request");
        end else if (acknowledged && !ack_cut) begin
          fail("second acknowledge of one transfer");
        end else if (!acknowledged && !(performed && !(core_fall_time > performed_time
                                                       && core_fall_time < edge_time))) begin
          fail($sformatf("reg_ack rose for %s, which the core has not performed since the request or the core reset",
                         command_text(host_write, host_addr, host_wdata)));
        end
        ack_cut = 1'b0;
      end

      // Fall
      if (ack === 1'b0 && last_ack === 1'b1 && req_at_edge === 1'b1) begin
        if (injected && release_time != 0 && edge_time >= edge_zero && edge_time < release_time + PERIOD) begin
          ack_cut = 1'b1;
        end else begin
          fail("reg_ack fell while reg_req was high");
        end
      end

      // Read data while acknowledged
      if (ack === 1'b1 && in_flight) begin
        acknowledged = 1'b1;
        if (!host_write && reg_rdata !== expect_rdata) begin
          fail($sformatf("reg_rdata is 0x%h while reg_ack is high for read 0x%h, expected 0x%h",
                         reg_rdata, host_addr, expect_rdata));
        end
      end
    end
    last_ack = ack;
  end

  always @(negedge rst_n) begin
    core_fall_time = $time;
  end

  // The split moves the reset pin across a reg_clk edge alone
  always @(clk) begin
    if (injected && release_time != 0 && $time + SPLIT >= edge_zero && $time <= edge_zero + SPLIT) begin
      fail("clk edge inside the window in which the reset pin moves");
    end
  end

  // ----------------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------------

  // Called at a falling reg_clk edge
  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data,
                       input logic [31:0] expected);
    host_write     = write;
    host_addr      = address;
    host_wdata     = write ? data : 32'h0;
    expect_rdata   = expected;
    acknowledged   = 1'b0;
    performed      = 1'b0;
    performed_time = 0;
    ack_cut        = 1'b0;
    in_flight      = 1'b1;
    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = host_wdata;
    reg_req        = 1'b1;
  endtask

  task automatic finish_transfer(input string what);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s not acknowledged in %0d reg_clk cycles", what, ACK_LIMIT));
    end

    // A slow host, so that reg_ack is seen to wait for the request to fall
    repeat (HOLD_CYCLES) @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after the request of %s fell", ACK_LIMIT, what));
    end
    in_flight = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [31:0] expected);
    @(negedge reg_clk);
    raise(write, address, data, expected);
    @(negedge reg_clk);
    finish_transfer(command_text(write, address, data));
  endtask

  // ----------------------------------------------------------------------
  // One scenario, replayed from a reset of both domains
  // ----------------------------------------------------------------------

  int  accept_edges;
  bit  case_elements [ELEMENTS];
  int  element_list  [$];
  logic [ELEMENT_BITS-1:0] after_value  [ELEMENTS];
  logic [ELEMENT_BITS-1:0] before_value [ELEMENTS];

  task automatic run_scenario(input int scenario_kind, input longint mask);
    time capture_time;
    int  waited;
    bit  repeated;
    logic [31:0] breakpoint3;
    logic [31:0] breakpoint7;

    kind                = scenario_kind;
    injected            = kind != CALIBRATE;
    ack_forced          = 1'b0;
    signature           = 64'hCBF2_9CE4_8422_2325;
    scenario_errors     = 0;
    first_messages      = "";
    early_ack           = 1'b0;
    post_reset_accesses = 0;
    core_fall_time      = 0;
    edge_zero           = 0;
    release_time        = 0;
    if (kind == COMBINED && ELEMENT_ACK >= 0) begin
      ack_forced = case_elements[ELEMENT_ACK] && mask[element_index(ELEMENT_ACK)];
    end

    // Both domains reset at their minimum length
    @(negedge reg_clk);
    checking  = 1'b0;
    in_flight = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    $asserton(0, dut);
    checking = 1'b1;
    last_ack = reg_ack;

    // Transfers before the one under test, which leave reg_rdata and the
    // held command with known values
    if (write_case) begin
      transfer(1'b0, ADDR_ID, 32'h0, ID_VALUE);
      transfer(1'b1, ADDR_BREAKPOINT7, OLD_DATA, 32'h0);
    end else begin
      transfer(1'b1, ADDR_BREAKPOINT7, OLD_DATA, 32'h0);
      transfer(1'b0, ADDR_BREAKPOINT7, 32'h0, OLD_DATA);
    end

    // Transfer under test, from its capture edge or its accept edge
    @(negedge reg_clk);
    if (write_case) begin
      raise(1'b1, ADDR_BREAKPOINT3, NEW_DATA, 32'h0);
    end else begin
      raise(1'b0, ADDR_ID, 32'h0, ID_VALUE);
    end
    signature    = 64'hCBF2_9CE4_8422_2325;
    capture_time = $time + REG_CLK_LOW;
    edge_zero    = capture_time + (accept_case ? accept_edges : 0) * PERIOD;
    release_time = edge_zero + RELEASE;

    if (injected) begin
      fork
        inject(mask);
      join_none
    end

    // Host side of the transfer under test
    waited   = 0;
    repeated = 1'b0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (kind == CALIBRATE) begin
        if (reg_ack === 1'b1) begin
          accept_edges = int'(($time - REG_CLK_HIGH - capture_time) / PERIOD);
          break;
        end
      end else if (core_case) begin
        // The host holds its request through the core reset
        if ($time > release_time && reg_ack === 1'b1) begin
          break;
        end
      end else if (!repeated) begin
        // The host drops its request on the port reset and repeats the
        // transfer once the reset pin has risen
        if ($time > edge_zero && $time < release_time) begin
          reg_req = 1'b0;
        end else if ($time > release_time) begin
          raise(host_write, host_addr, host_wdata, expect_rdata);
          repeated = 1'b1;
          waited   = 0;
        end
      end else if (reg_ack === 1'b1) begin
        break;
      end
      if (waited > ACK_LIMIT + 8) begin
        fail($sformatf("%s not acknowledged after the reset", command_text(host_write, host_addr, host_wdata)));
        break;
      end
    end
    finish_transfer(command_text(host_write, host_addr, host_wdata));

    // A transfer that the core reset cut short is performed once after it.
    // One acknowledged before is not performed again, which the access
    // monitor reports.
    if (injected && core_case && !early_ack && post_reset_accesses != 1) begin
      fail($sformatf("transfer not acknowledged before the reset performed %0d times after it, not once",
                     post_reset_accesses));
    end

    // Read-back of both breakpoints. A core reset restores 0xFFFF; a write
    // acknowledged before it is not performed again.
    breakpoint7 = (injected && core_case) ? BREAKPOINT_RESET : OLD_DATA;
    breakpoint3 = (write_case && !(injected && core_case && early_ack)) ? NEW_DATA : BREAKPOINT_RESET;
    transfer(1'b0, ADDR_BREAKPOINT3, 32'h0, breakpoint3);
    transfer(1'b0, ADDR_BREAKPOINT7, 32'h0, breakpoint7);

    // No acknowledge without a request
    repeat (QUIET_CYCLES) @(negedge reg_clk);

    // No register that nobody addressed has changed
    check_registers(breakpoint3, breakpoint7);
    checking = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Reset at the edge, and the elements split at it
  // ----------------------------------------------------------------------

  function automatic int element_index(input int element);
    int position;
    position = 0;
    foreach (element_list[index]) begin
      if (element_list[index] == element) begin
        position = index;
      end
    end
    return position;
  endfunction

  task automatic set_reset(input logic value);
    if (core_case) begin
      rst_n = value;
    end else begin
      reg_rst_n = value;
    end
  endtask

  task automatic inject(input longint mask);
    if (kind == BEFORE) begin
      #(edge_zero - SPLIT - $time);
      set_reset(1'b0);
      #(SPLIT + FORCE_DELAY);
      foreach (element_list[index]) begin
        before_value[element_list[index]] = element_value(element_list[index]);
      end
    end else begin
      #(edge_zero + FORCE_DELAY - $time);
      if (kind == AFTER) begin
        foreach (element_list[index]) begin
          after_value[element_list[index]] = element_value(element_list[index]);
        end
      end else begin
        foreach (element_list[index]) begin
          if (mask[index]) begin
            element_set(element_list[index], before_value[element_list[index]]);
            if (element_value(element_list[index]) !== before_value[element_list[index]]) begin
              fail($sformatf("%s could not be set", ELEMENT_NAME[element_list[index]]));
            end
          end
        end
      end
      #(SPLIT - FORCE_DELAY);
      set_reset(1'b0);
    end
    #(release_time - $time);
    set_reset(1'b1);
  endtask

  // ----------------------------------------------------------------------
  // Configuration registers against their expected values
  // ----------------------------------------------------------------------

  task automatic check_registers(input logic [31:0] breakpoint3, input logic [31:0] breakpoint7);
    logic [31:0] expected;
    for (int index = 0; index < 15; index++) begin
      expected = index == 3 ? breakpoint3 : index == 7 ? breakpoint7 : BREAKPOINT_RESET;
      if (32'(dut.u_reg_block.breakpoint[index]) !== expected) begin
        fail($sformatf("BREAKPOINT[%0d] holds 0x%h, expected 0x%h", index,
                       dut.u_reg_block.breakpoint[index], expected));
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (32'(dut.u_reg_block.quota_table[index]) !== 32'hFFFF) begin
        fail($sformatf("QUOTA_TABLE[%0d] holds 0x%h", index, dut.u_reg_block.quota_table[index]));
      end
    end
    for (int index = 0; index < 7; index++) begin
      if (32'(dut.u_reg_block.load_level[index]) !== 32'h7FF_FFFF) begin
        fail($sformatf("LOAD_LEVEL[%0d] holds 0x%h", index, dut.u_reg_block.load_level[index]));
      end
    end
    if (dut.u_reg_block.run !== 1'b0 || 32'(dut.u_reg_block.shift) !== 32'd3
        || dut.u_reg_block.amb_timeout !== 16'd1024 || dut.u_reg_block.shot_len !== 16'd256) begin
      fail($sformatf("CTRL, SHIFT, AMB_TIMEOUT or SHOT_LEN changed (%b, %0d, %0d, %0d)",
                     dut.u_reg_block.run, dut.u_reg_block.shift,
                     dut.u_reg_block.amb_timeout, dut.u_reg_block.shot_len));
    end
  endtask

  // ----------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------

  int total_combinations;
  int total_runs;
  int total_failed;
  int cases_run;

  function automatic string forced_names(input longint mask);
    string names;
    names = "";
    foreach (element_list[index]) begin
      if (mask[index]) begin
        names = {names, names == "" ? "" : ", ", ELEMENT_NAME[element_list[index]]};
      end
    end
    return names == "" ? "none" : names;
  endfunction

  task automatic run_case(input bit core, input bit write, input bit accept);
    longint combinations;
    longint after_signature;
    longint before_signature;
    int     failed;
    int     shown;
    int     differing;
    int     acknowledged_at_edge;
    string  label;

    core_case   = core;
    write_case  = write;
    accept_case = accept;
    case_name   = $sformatf("%s %s %s", core ? "rst_n" : "reg_rst_n", write ? "write" : "read",
                            accept ? "accept" : "capture");

    element_list.delete();
    for (int element = 0; element < ELEMENTS; element++) begin
      case_elements[element] = core ? ELEMENT_OF_RST_N[element] : ELEMENT_OF_REG_RST_N[element];
      if (case_elements[element]) begin
        element_list.push_back(element);
      end
    end
    if (element_list.size() == 0) begin
      $fatal(1, "PORT RESET FAIL: %s reaches no element", case_name);
    end

    // Undisturbed transfer, which also finds the accept edge
    failed = 0;
    shown  = 0;
    run_scenario(CALIBRATE, 0);
    if (scenario_errors != 0) begin
      failed++;
      $display("  %s, no reset:%s", case_name, first_messages);
    end

    // References, then every combination
    run_scenario(AFTER, 0);
    after_signature = signature;
    if (scenario_errors != 0) begin
      failed++;
      $display("  %s, reset after the edge:%s", case_name, first_messages);
    end
    run_scenario(BEFORE, 0);
    before_signature = signature;
    if (scenario_errors != 0) begin
      failed++;
      $display("  %s, reset before the edge:%s", case_name, first_messages);
    end

    differing = 0;
    foreach (element_list[index]) begin
      if (after_value[element_list[index]] !== before_value[element_list[index]]) begin
        differing++;
      end
    end

    combinations         = longint'(1) << element_list.size();
    acknowledged_at_edge = 0;
    for (longint mask = 0; mask < combinations; mask++) begin
      run_scenario(COMBINED, mask);
      acknowledged_at_edge += int'(early_ack);
      if (mask == 0 && signature != after_signature) begin
        fail("replay with no element set differs from the reset after the edge");
      end
      if (mask == combinations - 1 && signature != before_signature) begin
        fail("replay with every element set differs from the reset before the edge, so an element is missing");
      end
      if (scenario_errors != 0) begin
        failed++;
        if (shown < shown_limit) begin
          shown++;
          $display("  %s, elements at their value of the reset before the edge: %s%s",
                   case_name, forced_names(mask), first_messages);
        end
      end
    end

    label = {case_name, ":"};
    while (label.len() < 26) begin
      label = {label, " "};
    end
    $display("case %s %0d elements, %0d differ, %0d combinations, %0d acknowledged at the edge, %0d of %0d runs failed",
             label, element_list.size(), differing, combinations, acknowledged_at_edge, failed, combinations + 3);
    total_combinations += int'(combinations);
    total_runs         += int'(combinations) + 3;
    total_failed       += failed;
    cases_run++;
  endtask

  // ----------------------------------------------------------------------
  // Core reset just after an acknowledge, with the next transfer raised
  // once reg_ack is low
  // ----------------------------------------------------------------------

  // Interface 5.1 and 6.3: the host ends a transfer, and a core reset cuts
  // reg_ack short before the port has ended it. The host raises its next
  // transfer as soon as it sees reg_ack low. That transfer must be captured
  // once the core reset has ended, performed, and only then acknowledged,
  // with its own read data; a write is then read back.
  localparam int REACQUIRE_OFFSETS = 3;
  localparam int REACQUIRE_DELAYS  = 2;

  task automatic run_reacquire_scenario(input bit write, input int offset, input int delay);
    int          waited;
    time         ack_time;
    logic [31:0] breakpoint3;

    kind                = REACQUIRE;
    core_case           = 1'b1;
    write_case          = write;
    injected            = 1'b1;
    ack_forced          = 1'b0;
    signature           = 64'hCBF2_9CE4_8422_2325;
    scenario_errors     = 0;
    first_messages      = "";
    early_ack           = 1'b0;
    post_reset_accesses = 0;
    core_fall_time      = 0;
    edge_zero           = 0;
    release_time        = 0;

    // Both domains reset at their minimum length
    @(negedge reg_clk);
    checking  = 1'b0;
    in_flight = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    $asserton(0, dut);
    checking = 1'b1;
    last_ack = reg_ack;

    // A known value behind the read that the reset follows
    transfer(1'b1, ADDR_BREAKPOINT7, OLD_DATA, 32'h0);

    // Read of that value: the host sees its acknowledge mid-cycle, after
    // the edge that raised reg_ack, and lowers its request DELAY periods
    // later. The core reset falls OFFSET periods after that edge.
    @(negedge reg_clk);
    raise(1'b0, ADDR_BREAKPOINT7, 32'h0, OLD_DATA);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail("read before the reset not acknowledged");
    end
    ack_time     = $time;
    edge_zero    = ack_time + REG_CLK_LOW + offset * PERIOD;
    release_time = edge_zero + RELEASE;
    fork
      begin
        #(edge_zero - REG_CLK_LOW - $time);
        rst_n = 1'b0;
        #(release_time - $time);
        rst_n = 1'b1;
      end
    join_none

    repeat (delay) @(negedge reg_clk);
    reg_req   = 1'b0;
    in_flight = 1'b0;

    // Next transfer, raised at the first falling edge after the request
    // fell at which reg_ack is seen low
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack never seen low after the read");
    end
    if (write) begin
      raise(1'b1, ADDR_BREAKPOINT3, NEW_DATA, 32'h0);
    end else begin
      raise(1'b0, ADDR_ID, 32'h0, ID_VALUE);
    end

    // The host holds it until it is acknowledged after the reset
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if ($time > release_time && reg_ack === 1'b1) begin
        break;
      end
      if (waited > ACK_LIMIT + 8) begin
        fail($sformatf("%s not acknowledged after the reset", command_text(host_write, host_addr, host_wdata)));
        break;
      end
    end
    finish_transfer(command_text(host_write, host_addr, host_wdata));
    if (post_reset_accesses != 1) begin
      fail($sformatf("transfer raised during the reset performed %0d times after it, not once",
                     post_reset_accesses));
    end

    // Read-back: the core reset restored BREAKPOINT[7]
    breakpoint3 = write ? NEW_DATA : BREAKPOINT_RESET;
    transfer(1'b0, ADDR_BREAKPOINT3, 32'h0, breakpoint3);
    transfer(1'b0, ADDR_BREAKPOINT7, 32'h0, BREAKPOINT_RESET);
    repeat (QUIET_CYCLES) @(negedge reg_clk);
    check_registers(breakpoint3, BREAKPOINT_RESET);
    checking = 1'b0;
  endtask

  task automatic run_reacquire_case(input bit write);
    int    failed;
    int    runs;
    string label;

    case_name = $sformatf("rst_n %s reacquire", write ? "write" : "read");
    failed = 0;
    runs   = 0;
    for (int offset = 0; offset < REACQUIRE_OFFSETS; offset++) begin
      for (int delay = 0; delay < REACQUIRE_DELAYS; delay++) begin
        run_reacquire_scenario(write, offset, delay);
        runs++;
        if (scenario_errors != 0) begin
          failed++;
          $display("  %s, reset %0d periods after the acknowledge, request lowered %0d periods after it is seen:%s",
                   case_name, offset, delay, first_messages);
        end
      end
    end

    label = {case_name, ":"};
    while (label.len() < 26) begin
      label = {label, " "};
    end
    $display("case %s %0d reset offsets, %0d request delays, %0d of %0d runs failed",
             label, REACQUIRE_OFFSETS, REACQUIRE_DELAYS, failed, runs);
    total_runs   += runs;
    total_failed += failed;
    cases_run++;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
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
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "";
    end
    if (!$value$plusargs("shown=%d", shown_limit)) begin
      shown_limit = 6;
    end
    if (!$value$plusargs("messages=%d", message_limit)) begin
      message_limit = 3;
    end

    for (int core = 1; core >= 0; core--) begin
      for (int write = 1; write >= 0; write--) begin
        for (int accept = 0; accept <= 1; accept++) begin
          if (selected == "" || selected == $sformatf("%s_%s_%s", core ? "core" : "port",
                                                      write ? "write" : "read", accept ? "accept" : "capture")) begin
            run_case(core, write, accept);
          end
        end
      end
    end

    for (int write = 1; write >= 0; write--) begin
      if (selected == "" || selected == $sformatf("core_%s_reacquire", write ? "write" : "read")) begin
        run_reacquire_case(write);
      end
    end

    if (cases_run == 0) begin
      $fatal(1, "PORT RESET FAIL: no case selected by '%s'", selected);
    end
    if (total_failed != 0) begin
      $fatal(1, "PORT RESET FAIL: %0d of %0d runs failed, %0d cases, %0d combinations",
             total_failed, total_runs, cases_run, total_combinations);
    end
    $display("PORT RESET PASS: %0d runs, %0d cases, %0d combinations", total_runs, cases_run, total_combinations);
    $finish;
  end

endmodule
