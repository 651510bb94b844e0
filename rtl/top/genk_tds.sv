// ----------------------------------------------------------------------
// genk_tds.sv                 Genk-TDS top level
// ----------------------------------------------------------------------

module genk_tds
  import genk_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,

  // Pixel readout
  input  logic [NUM_STRIPS-1:0]            pix_amb_valid,
  input  logic [NUM_STRIPS-1:0]            pix_amb_first,
  input  logic [NUM_STRIPS*AMB_BITS-1:0]   pix_amb_data,
  input  logic [NUM_STRIPS*EVT_BITS-1:0]   pix_evt,

  // Converter bank
  output logic [NUM_STRIPS*CNV_BITS-1:0]   cnv_assign,

  // Emitter
  output logic [31:0]                      emit_cmd,

  // Register port
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [15:0]                      reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,

  // Test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int ZONE_BITS = $clog2(NUM_ZONES);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic                  core_rst_n;
  logic [NUM_STRIPS-1:0] strip_rst_n;
  logic                  port_rst_n;
  logic                  port_core_rst_n;
  logic                  port_rst_n_q;
  logic                  port_core_rst_n_q;

  genk_reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .strip_rst_n       (strip_rst_n),
    .port_rst_n        (port_rst_n),
    .port_core_rst_n   (port_core_rst_n),
    .port_rst_n_q      (port_rst_n_q),
    .port_core_rst_n_q (port_core_rst_n_q)
  );

  // ----------------------------------------------------------------------
  // Register port and register block
  // ----------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [LOAD_BITS-1:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  genk_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .port_rst_n        (port_rst_n),
    .port_core_rst_n   (port_core_rst_n),
    .port_rst_n_q      (port_rst_n_q),
    .port_core_rst_n_q (port_core_rst_n_q),
    .test_mode         (test_mode),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data)
  );

  logic                                  run;
  logic [15:0]                           amb_timeout;
  logic [15:0]                           shot_len;
  logic [NUM_LEVELS:0][QUOTA_BITS-1:0]   quota_table;
  logic [NUM_LEVELS-1:0][LOAD_BITS-1:0]  load_level;
  logic [6:0]                            status;
  logic [31:0]                           frames;
  logic [NUM_ZONES-1:0][LOAD_BITS-1:0]   zone_load;
  logic [NUM_STRIPS-1:0][LOAD_BITS-1:0]  part_load;
  logic [ZONE_BITS*NUM_ZONES-1:0]        firing_order;
  logic [NUM_STRIPS-1:0][QUOTA_BITS-1:0] part_quota;

  logic                                  ctl_cfg_write;
  logic [CFG_ADDR_BITS-1:0]              ctl_cfg_addr;
  logic [CFG_DATA_BITS-1:0]              ctl_cfg_data;
  logic                                  ctl_snapshot;
  logic [STAT_SEL_BITS-1:0]              ctl_stat_sel;
  logic [NUM_STRIPS-1:0][STAT_BITS-1:0]  stat_data;

  genk_reg_block u_reg_block (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .run           (run),
    .amb_timeout   (amb_timeout),
    .shot_len      (shot_len),
    .quota_table   (quota_table),
    .load_level    (load_level),
    .status        (status),
    .frames        (frames),
    .zone_load     (zone_load),
    .part_load     (part_load),
    .firing_order  (firing_order),
    .part_quota    (part_quota),
    .ctl_cfg_write (ctl_cfg_write),
    .ctl_cfg_addr  (ctl_cfg_addr),
    .ctl_cfg_data  (ctl_cfg_data),
    .ctl_snapshot  (ctl_snapshot),
    .ctl_stat_sel  (ctl_stat_sel),
    .stat_data     (stat_data)
  );

  // ----------------------------------------------------------------------
  // Zone scheduler and sequencer
  // ----------------------------------------------------------------------

  logic [NUM_STRIPS-1:0]                    load_valid;
  logic [NUM_STRIPS-1:0][ZONE_BITS-1:0]     load_zone;
  logic [NUM_STRIPS-1:0]                    load_short;
  logic [NUM_STRIPS-1:0][ZONE_SUM_BITS-1:0] load_sum;
  logic                                     frame_start;
  logic                                     collect;
  logic                                     schedule_start;
  logic                                     complete;
  logic                                     short_seen;
  logic                                     schedule_ready;

  genk_zone_sched u_zone_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .load_valid     (load_valid),
    .load_zone      (load_zone),
    .load_short     (load_short),
    .load_sum       (load_sum),
    .frame_start    (frame_start),
    .collect        (collect),
    .schedule_start (schedule_start),
    .complete       (complete),
    .short_seen     (short_seen),
    .schedule_ready (schedule_ready),
    .quota_table    (quota_table),
    .load_level     (load_level),
    .zone_load      (zone_load),
    .part_load      (part_load),
    .firing_order   (firing_order),
    .part_quota     (part_quota)
  );

  logic ctl_amb_open;
  logic ctl_shot_open;
  logic ctl_quota_load;

  genk_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .amb_timeout    (amb_timeout),
    .shot_len       (shot_len),
    .complete       (complete),
    .short_seen     (short_seen),
    .schedule_ready (schedule_ready),
    .firing_order   (firing_order),
    .frame_start    (frame_start),
    .collect        (collect),
    .schedule_start (schedule_start),
    .emit_cmd       (emit_cmd),
    .ctl_amb_open   (ctl_amb_open),
    .ctl_shot_open  (ctl_shot_open),
    .ctl_quota_load (ctl_quota_load),
    .status         (status),
    .frames         (frames)
  );

  // ----------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------

  // Scan chains are stitched in the layout. Here each partition's chain
  // follows the one of the partition to its west.
  logic [NUM_STRIPS:0][SCAN_CHAINS-1:0] strip_scan;

  assign strip_scan[0] = '0;

  for (genvar p = 0; p < NUM_STRIPS; p++) begin : g_strip
    genk_strip u_strip (
      .clk            (clk),
      .rst_n          (strip_rst_n[p]),
      .pix_amb_valid  (pix_amb_valid[p]),
      .pix_amb_first  (pix_amb_first[p]),
      .pix_amb_data   (pix_amb_data[AMB_BITS*p +: AMB_BITS]),
      .pix_evt        (pix_evt[EVT_BITS*p +: EVT_BITS]),
      .cnv_assign     (cnv_assign[CNV_BITS*p +: CNV_BITS]),
      .ctl_amb_open   (ctl_amb_open),
      .ctl_shot_open  (ctl_shot_open),
      .ctl_quota_load (ctl_quota_load),
      .ctl_quota      (part_quota[p]),
      .ctl_cfg_write  (ctl_cfg_write),
      .ctl_cfg_addr   (ctl_cfg_addr),
      .ctl_cfg_data   (ctl_cfg_data),
      .ctl_snapshot   (ctl_snapshot),
      .ctl_stat_sel   (ctl_stat_sel),
      .load_valid     (load_valid[p]),
      .load_zone      (load_zone[p]),
      .load_short     (load_short[p]),
      .load_sum       (load_sum[p]),
      .stat_data      (stat_data[p]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (strip_scan[p]),
      .scan_out       (strip_scan[p+1])
    );
  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  assign scan_out = '0;

endmodule
