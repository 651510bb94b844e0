// ----------------------------------------------------------------------
// genk_reg_block.sv           Register block, clk side of handshake
// ----------------------------------------------------------------------

module genk_reg_block
  import genk_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // Register port
  input  logic                                  request,
  input  logic                                  request_write,
  input  logic [15:0]                           request_addr,
  input  logic [LOAD_BITS-1:0]                  request_wdata,
  output logic                                  acknowledge,
  output logic [31:0]                           read_data,

  // Configuration
  output logic                                  run,
  output logic [15:0]                           amb_timeout,
  output logic [15:0]                           shot_len,
  output logic [NUM_LEVELS:0][QUOTA_BITS-1:0]   quota_table,
  output logic [NUM_LEVELS-1:0][LOAD_BITS-1:0]  load_level,

  // Status and schedule
  input  logic [6:0]                            status,
  input  logic [31:0]                           frames,
  input  logic [NUM_ZONES-1:0][LOAD_BITS-1:0]   zone_load,
  input  logic [NUM_STRIPS-1:0][LOAD_BITS-1:0]  part_load,
  input  logic [3*NUM_ZONES-1:0]                firing_order,
  input  logic [NUM_STRIPS-1:0][QUOTA_BITS-1:0] part_quota,

  // Partition control and read-back
  output logic                                  ctl_cfg_write,
  output logic [CFG_ADDR_BITS-1:0]              ctl_cfg_addr,
  output logic [CFG_DATA_BITS-1:0]              ctl_cfg_data,
  output logic                                  ctl_snapshot,
  output logic [STAT_SEL_BITS-1:0]              ctl_stat_sel,
  input  logic [NUM_STRIPS-1:0][STAT_BITS-1:0]  stat_data
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_SHIFT        = 16'h0003;
  localparam logic [15:0] ADDR_AMB_TIMEOUT  = 16'h0004;
  localparam logic [15:0] ADDR_SHOT_LEN     = 16'h0005;
  localparam logic [15:0] ADDR_SNAPSHOT     = 16'h0006;
  localparam logic [15:0] ADDR_FRAMES       = 16'h0007;
  localparam logic [15:0] ADDR_BREAKPOINT   = 16'h0010;
  localparam logic [15:0] ADDR_QUOTA_TABLE  = 16'h0020;
  localparam logic [15:0] ADDR_LOAD_LEVEL   = 16'h0028;
  localparam logic [15:0] ADDR_ZONE_LOAD    = 16'h0030;
  localparam logic [15:0] ADDR_PART_LOAD    = 16'h0038;
  localparam logic [15:0] ADDR_FIRING_ORDER = 16'h0040;
  localparam logic [15:0] ADDR_PART_QUOTA   = 16'h0048;
  localparam logic [15:0] ADDR_STAT         = 16'h0100;

  localparam logic [31:0] ID_VALUE          = {16'h4754, 8'h01, 8'(NUM_BREAKPOINTS)};

  localparam logic [2:0]  RESET_SHIFT       = 3'd3;
  localparam logic [15:0] RESET_AMB_TIMEOUT = 16'd1024;
  localparam logic [15:0] RESET_SHOT_LEN    = 16'd256;
  localparam logic [15:0] RESET_BREAKPOINT  = 16'hFFFF;
  localparam logic [15:0] RESET_QUOTA       = 16'hFFFF;
  localparam logic [26:0] RESET_LOAD_LEVEL  = 27'h7FF_FFFF;

  localparam int ACCESS_STEPS = 5;

  // ----------------------------------------------------------------------
  // Request synchronizer and access sequence
  // ----------------------------------------------------------------------

  logic                    request_sync;
  logic                    request_seen;
  logic                    busy;
  logic                    start;
  logic [ACCESS_STEPS-1:0] access_step;
  logic                    command_clk;
  logic                    command_write;
  logic [15:0]             command_addr;
  logic [LOAD_BITS-1:0]    command_wdata;

  genk_sync u_request_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (request),
    .q       (request_sync)
  );

  assign busy  = |access_step;
  assign start = request_sync & ~request_seen & ~busy;

  // One access per rising request level, then a fixed number of steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_step  <= '0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync & (request_seen | start);
      access_step  <= {access_step[ACCESS_STEPS-2:0], start};
      acknowledge  <= request_sync & (acknowledge | (access_step[ACCESS_STEPS-1] & request_seen));
    end
  end

  // Command capture
  // The held request has been stable since before the request level rose,
  // and the synchronizer delays the capture by two cycles or more.
  genk_clock_gate u_command_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (start),
    .test_mode (test_mode),
    .clk_gated (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_addr  <= request_addr;
    command_wdata <= request_wdata;
  end

  // ----------------------------------------------------------------------
  // Address decode, step 0
  // ----------------------------------------------------------------------

  logic                       match_misc;
  logic                       match_settings;
  logic                       match_breakpoint;
  logic                       match_quota;
  logic                       match_level;
  logic                       match_zone;
  logic                       match_part;
  logic                       match_order;
  logic                       match_part_quota;
  logic                       match_stat;
  logic [3:0]                 index;
  logic [2:0]                 stat_strip;

  logic                       read_misc;
  logic                       read_breakpoint;
  logic                       read_quota;
  logic                       read_level;
  logic                       read_zone;
  logic                       read_part;
  logic                       read_order;
  logic                       read_part_quota;
  logic                       read_stat;
  logic [3:0]                 access_index;
  logic [2:0]                 access_strip;

  logic                       write_ctrl;
  logic                       write_shift;
  logic                       write_timeout;
  logic                       write_shot_len;
  logic                       write_snapshot;
  logic [NUM_BREAKPOINTS-1:0] write_breakpoint;
  logic [NUM_LEVELS:0]        write_quota;
  logic [NUM_LEVELS-1:0]      write_level;
  logic                       write_config;

  assign index      = command_addr[3:0];
  assign stat_strip = command_addr[6:4];

  assign match_misc       = command_addr[15:3] == ADDR_ID[15:3];
  assign match_settings   = (command_addr == ADDR_CTRL) || (command_addr == ADDR_SHIFT)
                            || (command_addr == ADDR_AMB_TIMEOUT) || (command_addr == ADDR_SHOT_LEN);
  assign match_breakpoint = (command_addr[15:4] == ADDR_BREAKPOINT[15:4]) && (32'(index) < NUM_BREAKPOINTS);
  assign match_quota      = command_addr[15:3] == ADDR_QUOTA_TABLE[15:3];
  assign match_level      = (command_addr[15:3] == ADDR_LOAD_LEVEL[15:3]) && (32'(index[2:0]) < NUM_LEVELS);
  assign match_zone       = command_addr[15:3] == ADDR_ZONE_LOAD[15:3];
  assign match_part       = command_addr[15:3] == ADDR_PART_LOAD[15:3];
  assign match_order      = command_addr == ADDR_FIRING_ORDER;
  assign match_part_quota = command_addr[15:3] == ADDR_PART_QUOTA[15:3];
  assign match_stat       = (command_addr[15:7] == ADDR_STAT[15:7]) && (32'(index) <= STAT_FLAGS);

  // Read selects, held until the next access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_misc       <= 1'b0;
      read_breakpoint <= 1'b0;
      read_quota      <= 1'b0;
      read_level      <= 1'b0;
      read_zone       <= 1'b0;
      read_part       <= 1'b0;
      read_order      <= 1'b0;
      read_part_quota <= 1'b0;
      read_stat       <= 1'b0;
      access_index    <= '0;
      access_strip    <= '0;
    end else if (access_step[0]) begin
      read_misc       <= ~command_write & match_misc;
      read_breakpoint <= ~command_write & match_breakpoint;
      read_quota      <= ~command_write & match_quota;
      read_level      <= ~command_write & match_level;
      read_zone       <= ~command_write & match_zone;
      read_part       <= ~command_write & match_part;
      read_order      <= ~command_write & match_order;
      read_part_quota <= ~command_write & match_part_quota;
      read_stat       <= ~command_write & match_stat;
      access_index    <= index;
      access_strip    <= stat_strip;
    end
  end

  // Write strobes, high in step 1 only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl       <= 1'b0;
      write_shift      <= 1'b0;
      write_timeout    <= 1'b0;
      write_shot_len   <= 1'b0;
      write_snapshot   <= 1'b0;
      write_breakpoint <= '0;
      write_quota      <= '0;
      write_level      <= '0;
      write_config     <= 1'b0;
    end else begin
      write_ctrl       <= access_step[0] & command_write & (command_addr == ADDR_CTRL);
      write_shift      <= access_step[0] & command_write & (command_addr == ADDR_SHIFT);
      write_timeout    <= access_step[0] & command_write & (command_addr == ADDR_AMB_TIMEOUT);
      write_shot_len   <= access_step[0] & command_write & (command_addr == ADDR_SHOT_LEN);
      write_snapshot   <= access_step[0] & command_write & (command_addr == ADDR_SNAPSHOT);
      for (int i = 0; i < NUM_BREAKPOINTS; i++) begin
        write_breakpoint[i] <= access_step[0] & command_write & match_breakpoint & (32'(index) == i);
      end
      for (int q = 0; q <= NUM_LEVELS; q++) begin
        write_quota[q] <= access_step[0] & command_write & match_quota & (32'(index[2:0]) == q);
      end
      for (int l = 0; l < NUM_LEVELS; l++) begin
        write_level[l] <= access_step[0] & command_write & match_level & (32'(index[2:0]) == l);
      end
      write_config     <= access_step[0] & command_write
                          & (match_settings | match_breakpoint | match_quota | match_level);
    end
  end

  // ----------------------------------------------------------------------
  // Configuration registers, written in step 1
  // ----------------------------------------------------------------------

  logic                                          config_clk;
  logic [SHIFT_BITS-1:0]                         shift;
  logic [NUM_BREAKPOINTS-1:0][CFG_DATA_BITS-1:0] breakpoint;
  logic                                          cfg_write_next;
  logic [CFG_ADDR_BITS-1:0]                      cfg_addr_next;
  logic [CFG_DATA_BITS-1:0]                      cfg_data_next;

  genk_clock_gate u_config_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_config),
    .test_mode (test_mode),
    .clk_gated (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      shift       <= RESET_SHIFT;
      amb_timeout <= RESET_AMB_TIMEOUT;
      shot_len    <= RESET_SHOT_LEN;
      breakpoint  <= {NUM_BREAKPOINTS{RESET_BREAKPOINT}};
      quota_table <= {(NUM_LEVELS + 1){RESET_QUOTA}};
      load_level  <= {NUM_LEVELS{RESET_LOAD_LEVEL}};
    end else begin
      if (write_ctrl) begin
        run <= command_wdata[0];
      end
      if (write_shift) begin
        shift <= command_wdata[SHIFT_BITS-1:0];
      end
      if (write_timeout) begin
        amb_timeout <= command_wdata[15:0];
      end
      if (write_shot_len) begin
        shot_len <= command_wdata[15:0];
      end
      for (int i = 0; i < NUM_BREAKPOINTS; i++) begin
        if (write_breakpoint[i]) begin
          breakpoint[i] <= command_wdata[CFG_DATA_BITS-1:0];
        end
      end
      for (int q = 0; q <= NUM_LEVELS; q++) begin
        if (write_quota[q]) begin
          quota_table[q] <= command_wdata[QUOTA_BITS-1:0];
        end
      end
      for (int l = 0; l < NUM_LEVELS; l++) begin
        if (write_level[l]) begin
          load_level[l] <= command_wdata[LOAD_BITS-1:0];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Partition configuration broadcast
  // ----------------------------------------------------------------------

  assign cfg_write_next = write_shift | (|write_breakpoint);
  assign cfg_addr_next  = write_shift ? CFG_ADDR_BITS'(CFG_SHIFT) : CFG_ADDR_BITS'(access_index);
  assign cfg_data_next  = write_shift ? CFG_DATA_BITS'(command_wdata[SHIFT_BITS-1:0])
                                      : command_wdata[CFG_DATA_BITS-1:0];

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctl_cfg_addr <= '0;
      ctl_cfg_data <= '0;
    end else if (cfg_write_next) begin
      ctl_cfg_addr <= cfg_addr_next;
      ctl_cfg_data <= cfg_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_cfg_write <= 1'b0;
      ctl_snapshot  <= 1'b0;
    end else begin
      ctl_cfg_write <= cfg_write_next;
      ctl_snapshot  <= write_snapshot;
    end
  end

  // ----------------------------------------------------------------------
  // Status read-back
  // ----------------------------------------------------------------------

  logic                                 stat_clk;
  logic [NUM_STRIPS-1:0][STAT_BITS-1:0] stat_capture;

  // Counter select, at the partition pins in step 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_stat_sel <= '0;
    end else if (access_step[0] & ~command_write & match_stat) begin
      ctl_stat_sel <= index;
    end
  end

  // Snapshot copy arrives at the partition pins in step 3
  genk_clock_gate u_stat_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (access_step[3] & read_stat),
    .test_mode (test_mode),
    .clk_gated (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_capture <= stat_data;
  end

  // ----------------------------------------------------------------------
  // Read multiplexer, step 4
  // ----------------------------------------------------------------------

  logic        read_clk;
  logic [31:0] misc_word;
  logic [31:0] breakpoint_word;
  logic [31:0] quota_word;
  logic [31:0] level_word;
  logic [31:0] zone_word;
  logic [31:0] part_word;
  logic [31:0] part_quota_word;
  logic [31:0] stat_word;
  logic [31:0] read_value;

  always_comb begin
    case (access_index[2:0])
      ADDR_ID[2:0]:          misc_word = ID_VALUE;
      ADDR_CTRL[2:0]:        misc_word = 32'(run);
      ADDR_STATUS[2:0]:      misc_word = 32'(status);
      ADDR_SHIFT[2:0]:       misc_word = 32'(shift);
      ADDR_AMB_TIMEOUT[2:0]: misc_word = 32'(amb_timeout);
      ADDR_SHOT_LEN[2:0]:    misc_word = 32'(shot_len);
      ADDR_FRAMES[2:0]:      misc_word = frames;
      default:               misc_word = '0;
    endcase
  end

  always_comb begin
    breakpoint_word = '0;
    for (int i = 0; i < NUM_BREAKPOINTS; i++) begin
      if (32'(access_index) == i) begin
        breakpoint_word = 32'(breakpoint[i]);
      end
    end
  end

  assign quota_word      = 32'(quota_table[access_index[2:0]]);
  assign level_word      = (32'(access_index[2:0]) < NUM_LEVELS) ? 32'(load_level[access_index[2:0]]) : '0;
  assign zone_word       = 32'(zone_load[access_index[2:0]]);
  assign part_word       = 32'(part_load[access_index[2:0]]);
  assign part_quota_word = 32'(part_quota[access_index[2:0]]);
  assign stat_word       = stat_capture[access_strip];

  assign read_value = ({32{read_misc}}       & misc_word)
                    | ({32{read_breakpoint}} & breakpoint_word)
                    | ({32{read_quota}}      & quota_word)
                    | ({32{read_level}}      & level_word)
                    | ({32{read_zone}}       & zone_word)
                    | ({32{read_part}}       & part_word)
                    | ({32{read_order}}      & 32'(firing_order))
                    | ({32{read_part_quota}} & part_quota_word)
                    | ({32{read_stat}}       & stat_word);

  // Read data for the port, cleared by no reset
  genk_clock_gate u_read_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (access_step[ACCESS_STEPS-1] & ~command_write),
    .test_mode (test_mode),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
