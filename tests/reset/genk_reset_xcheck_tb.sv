// ----------------------------------------------------------------------
// genk_reset_xcheck_tb.sv     Four-state reset check of the top
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module genk_reset_xcheck_tb;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  localparam int STRIPS         = 8;
  localparam int CLK_HIGH       = 555;
  localparam int CLK_LOW        = 556;
  localparam int REG_CLK_HALF   = 5000;
  localparam int RESET_LENGTH   = 40000;
  localparam int ASSERT_CYCLES  = 4;
  localparam int RELEASE_CYCLES = 5;
  localparam int CHECK_CYCLES   = 700;
  localparam int ACK_LIMIT      = 40;

  // Registers read after reset, with their reset values: CTRL, STATUS,
  // AMB_TIMEOUT, ID, and the snapshot copies STAT[0][6] and STAT[7][8]
  localparam int          READS = 6;
  localparam logic [15:0] READ_ADDRESS [READS] = '{16'h0001, 16'h0002, 16'h0004, 16'h0000,      16'h0106, 16'h0178};
  localparam logic [31:0] READ_VALUE   [READS] = '{32'h0,    32'h0,    32'd1024,  32'h4754_010F, 32'h0,    32'h0};

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  `include "tb/genk_tb_dut.svh"

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  int unsigned reg_clk_offset;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW  clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  // reg_clk starts at a random phase, so the two clocks never line up the
  // same way from one seed to the next.
  initial begin
    reg_clk        = 1'b0;
    reg_clk_offset = $urandom_range(2 * REG_CLK_HALF - 1, 1);
    #(reg_clk_offset);
    forever begin
      reg_clk = 1'b1;
      #REG_CLK_HALF reg_clk = 1'b0;
      #REG_CLK_HALF;
    end
  end

  // ----------------------------------------------------------------------
  // Pixel inputs
  // ----------------------------------------------------------------------

  // Random traffic throughout, which the block must ignore in reset and
  // drop after it, since no window is ever opened.
  always @(negedge clk) begin
    pix_amb_valid <= $urandom;
    pix_amb_first <= $urandom;
    for (int word = 0; word < STRIPS * 2; word++) begin
      pix_amb_data[32*word +: 32] <= $urandom;
      pix_evt[32*word +: 32]      <= $urandom;
    end
  end

  // ----------------------------------------------------------------------
  // Phase tracking
  // ----------------------------------------------------------------------

  int  edges_since_assert;
  int  edges_since_release;
  bit  reset_asserted;
  bit  reset_released;
  bit  reg_reset_seen;
  bit  read_started;
  bit  read_done;
  int  errors;
  int  checked_cycles;
  int  gates_checked;

  // Rising clk edges since rst_n fell and since it rose
  always @(posedge clk) begin
    if (reset_asserted || reset_released) begin
      edges_since_assert <= edges_since_assert + 1;
    end
    if (reset_released) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reset_asserted) begin
      reg_reset_seen <= 1'b1;
    end
  end

  // The design's assertions are disabled by its reset, which is unknown
  // until the first reset arrives, so they are held off until then.
  initial begin
    $assertoff(0, dut);
    wait (edges_since_assert == ASSERT_CYCLES);
    $asserton(0, dut);
  end

  // ----------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------

  function automatic int first_set(input logic [STRIPS*192-1:0] value);
    for (int bit_index = 0; bit_index < STRIPS * 192; bit_index++) begin
      if (value[bit_index] !== 1'b0) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  // The first errors are printed, the rest only counted
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%0t ps: %s", $time, message);
    end
  endtask

  // Outputs are sampled mid-cycle. From cycle 4 of the reset on, both
  // buses stay zero to the end, because CTRL.RUN is never set, so no
  // command is issued and no window opens.
  always @(negedge clk) begin
    if ((reset_asserted && edges_since_assert >= ASSERT_CYCLES) || reset_released) begin
      if (emit_cmd !== '0) begin
        fail($sformatf("emit_cmd is %h in cycle %0d after rst_n fell, not idle",
                       emit_cmd, edges_since_assert));
      end
      if (cnv_assign !== '0) begin
        fail($sformatf("cnv_assign bit %0d is %b in cycle %0d after rst_n fell, not zero",
                       first_set(cnv_assign), cnv_assign[first_set(cnv_assign)], edges_since_assert));
      end
    end

    if (reset_released && edges_since_release >= RELEASE_CYCLES) begin
      checked_cycles++;
      if ($isunknown(emit_cmd)) begin
        fail($sformatf("emit_cmd is unknown (%b) %0d cycles after reset", emit_cmd, edges_since_release));
      end
      if ($isunknown(cnv_assign)) begin
        fail($sformatf("cnv_assign bit %0d is unknown %0d cycles after reset",
                       first_set(cnv_assign), edges_since_release));
      end
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack is unknown %0d cycles after reset", edges_since_release));
      end
      if (read_done && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is unknown (%h) after a read", reg_rdata));
      end
    end
  end

  // reg_ack stays low from the first reg_clk edge of the reset until the
  // host raises a request.
  always @(negedge reg_clk) begin
    if (reg_reset_seen && !read_started && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b during or after reset with no request", reg_ack));
    end
  end

  // Every clock gate wrapper with a reset must clock its registers in
  // reset. A netlist has no wrappers left, but its cell models turn an
  // unknown clock edge into unknown register contents instead.
  bind genk_clock_gate genk_gate_reset_check u_reset_check (
    .clk_gated (clk_gated),
    .rst_n     (rst_n)
  );

  // ----------------------------------------------------------------------
  // Register reads
  // ----------------------------------------------------------------------

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    int waited;

    reg_addr  <= address;
    reg_write <= 1'b0;
    reg_req   <= 1'b1;
    read_started = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);

    if (reg_ack !== 1'b1) begin
      fail($sformatf("read of 0x%h not acknowledged after %0d reg_clk cycles (reg_ack %b)",
                     address, ACK_LIMIT, reg_ack));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("read of 0x%h returned %h, expected %h", address, reg_rdata, expected));
    end else begin
      $display("%0t ps: read 0x%h = %h", $time, address, reg_rdata);
    end
    read_done = 1'b1;

    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still %b after the request for 0x%h fell", reg_ack, address));
    end
  endtask

  // Schedule results, all 0 after reset: ZONE_LOAD[0..7] at 0x0030,
  // PART_LOAD[0..7] at 0x0038, FIRING_ORDER at 0x0040 and PART_QUOTA[0..7]
  // at 0x0048
  localparam int          SCHEDULE_BLOCKS = 4;
  localparam logic [15:0] SCHEDULE_BASE  [SCHEDULE_BLOCKS] = '{16'h0030, 16'h0038, 16'h0040, 16'h0048};
  localparam int          SCHEDULE_COUNT [SCHEDULE_BLOCKS] = '{STRIPS,   STRIPS,   1,         STRIPS};

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  int unsigned start_delay;

  initial begin
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;

    // Power-up state, every register unknown, for a random time
    start_delay = $urandom_range(30000, 10000);
    #(start_delay);
    $display("%0t ps: resets asserted, reg_clk offset %0d ps", $time, reg_clk_offset);

    // Both resets together, at their minimum length
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    reset_asserted = 1'b1;
    #(RESET_LENGTH);
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    reset_asserted = 1'b0;
    reset_released = 1'b1;
    $display("%0t ps: resets released after %0d clk cycles", $time, edges_since_assert);

    // First reads right after the reset ends, then more
    repeat (RELEASE_CYCLES) @(posedge clk);
    @(posedge reg_clk);
    for (int index = 0; index < READS; index++) begin
      read_register(READ_ADDRESS[index], READ_VALUE[index]);
    end
    for (int block = 0; block < SCHEDULE_BLOCKS; block++) begin
      for (int index = 0; index < SCHEDULE_COUNT[block]; index++) begin
        read_register(SCHEDULE_BASE[block] + 16'(index), 32'h0);
      end
    end

    // Quiet period to the end
    while (edges_since_release < CHECK_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    if (checked_cycles < CHECK_CYCLES - RELEASE_CYCLES) begin
      fail($sformatf("only %0d cycles were checked", checked_cycles));
    end
`ifndef GENK_NETLIST
    if (gates_checked == 0) begin
      fail("no clock gate with a reset was found");
    end
`endif
    if (errors != 0) begin
      $fatal(1, "RESET X-CHECK FAIL: %0d errors", errors);
    end
    $display("RESET X-CHECK PASS: %0d cycles after reset with every control output known, %0d clock gates clocked their reset",
             checked_cycles, gates_checked);
    $finish;
  end

  // Watchdog
  initial begin
    #(5000000);
    $fatal(1, "RESET X-CHECK FAIL: time-out");
  end

endmodule
