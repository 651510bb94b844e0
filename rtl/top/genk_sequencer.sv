// ----------------------------------------------------------------------
// genk_sequencer.sv           Frame and shot sequencer
// ----------------------------------------------------------------------

module genk_sequencer
  import genk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Settings
  input  logic                   run,
  input  logic [15:0]            amb_timeout,
  input  logic [15:0]            shot_len,

  // Zone scheduler
  input  logic                   complete,
  input  logic                   short_seen,
  input  logic                   schedule_ready,
  input  logic [3*NUM_ZONES-1:0] firing_order,
  output logic                   frame_start,
  output logic                   collect,
  output logic                   schedule_start,

  // Emitter and partitions
  output logic [31:0]            emit_cmd,
  output logic                   ctl_amb_open,
  output logic                   ctl_shot_open,
  output logic                   ctl_quota_load,

  // Status
  output logic [6:0]             status,
  output logic [31:0]            frames
);

  localparam logic [2:0]  PHASE_IDLE     = 3'd0;
  localparam logic [2:0]  PHASE_AMBIENT  = 3'd1;
  localparam logic [2:0]  PHASE_SCHEDULE = 3'd2;
  localparam logic [2:0]  PHASE_SHOTS    = 3'd3;
  localparam logic [2:0]  PHASE_HOLDOFF  = 3'd4;

  localparam int          TIMER_BITS     = 17;
  localparam int          SHOT_GAP       = 3;
  localparam int          HOLDOFF_CYCLES = 32;

  logic [2:0]            phase;
  logic [2:0]            shot;
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_done;
  logic [15:0]           frames_started;
  logic [15:0]           frames_aborted;
  logic [15:0]           frame;
  logic                  amb_window;
  logic                  amb_delayed;
  logic                  shot_window;
  logic                  shot_delayed;

  // ----------------------------------------------------------------------
  // Decisions, one cycle ahead of the command
  // ----------------------------------------------------------------------

  logic                  last_shot;
  logic                  frame_over;
  logic                  issue_ambient;
  logic                  issue_close;
  logic                  close_aborted;
  logic                  issue_fire;
  logic                  go_idle;
  logic [2:0]            next_shot;
  logic [2:0]            fire_zone;
  logic                  timeout;
  logic [TIMER_BITS-1:0] shot_reload;

  assign timer_done = timer == '0;
  assign last_shot  = shot == 3'd7;

  // The ambient timer starts at AMB_TIMEOUT, so a time-out of 0 or 1
  // closes in the cycle after the ambient command.
  assign timeout = timer[TIMER_BITS-1:1] == '0;

  // End of the hold-off, or end of the last shot's gap
  assign frame_over = timer_done & ((phase == PHASE_HOLDOFF) | ((phase == PHASE_SHOTS) & last_shot));

  assign issue_ambient = run & ((phase == PHASE_IDLE) | frame_over);
  assign go_idle       = ~run & frame_over;

  // A short report wins over a complete set, and both over the time-out
  assign close_aborted = short_seen | ~complete;
  assign issue_close   = (phase == PHASE_AMBIENT) & (short_seen | complete | timeout);

  assign issue_fire = ((phase == PHASE_SCHEDULE) & schedule_ready)
                    | ((phase == PHASE_SHOTS) & timer_done & ~last_shot);

  assign next_shot = (phase == PHASE_SCHEDULE) ? 3'd0 : shot + 3'd1;
  assign fire_zone = firing_order[3*next_shot +: 3];

  // Shot timer reload
  // It is registered to keep its adder off the decision path. A shot
  // length of 0 acts as 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shot_reload <= '0;
    end else begin
      shot_reload <= TIMER_BITS'((shot_len == '0) ? 16'd1 : shot_len) + TIMER_BITS'(SHOT_GAP);
    end
  end

  // ----------------------------------------------------------------------
  // Phase, shot and timer
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      shot  <= '0;
      timer <= '0;
    end else begin
      if (issue_ambient) begin
        phase <= PHASE_AMBIENT;
        shot  <= '0;
        timer <= TIMER_BITS'(amb_timeout);
      end else if (go_idle) begin
        phase <= PHASE_IDLE;
        shot  <= '0;
      end else if (issue_close & close_aborted) begin
        phase <= PHASE_HOLDOFF;
        timer <= TIMER_BITS'(HOLDOFF_CYCLES - 1);
      end else if (issue_close) begin
        phase <= PHASE_SCHEDULE;
      end else if (issue_fire) begin
        phase <= PHASE_SHOTS;
        shot  <= next_shot;
        timer <= shot_reload;
      end else if (~timer_done) begin
        timer <= timer - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_started <= '0;
      frames_aborted <= '0;
      frame          <= '0;
    end else begin
      if (issue_ambient) begin
        frames_started <= frames_started + 16'd1;
        frame          <= frames_started;
      end
      if (issue_close & close_aborted) begin
        frames_aborted <= frames_aborted + 16'd1;
      end
    end
  end

  assign frames = {frames_aborted, frames_started};
  assign status = {shot, phase, phase != PHASE_IDLE};

  // ----------------------------------------------------------------------
  // Emitter command register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_cmd <= '0;
    end else if (issue_ambient) begin
      emit_cmd <= {EMIT_AMBIENT, 1'b0, 3'd0, 3'd0, 5'd0, frames_started};
    end else if (issue_close) begin
      emit_cmd <= {EMIT_CLOSE, close_aborted, 3'd0, 3'd0, 5'd0, frame};
    end else if (issue_fire) begin
      emit_cmd <= {EMIT_FIRE, 1'b0, fire_zone, next_shot, 5'd0, frame};
    end else begin
      emit_cmd <= '0;
    end
  end

  // ----------------------------------------------------------------------
  // Windows and quota load
  // ----------------------------------------------------------------------

  // The partitions sample the window bit with the beat or event at their
  // pins, so both windows lag their command by two cycles. Ambient beats
  // count from A + 2 to C + 1, shot events from F + 2 to F + 1 + SHOT_LEN.
  assign shot_window = (phase == PHASE_SHOTS) & (timer > TIMER_BITS'(SHOT_GAP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amb_window     <= 1'b0;
      amb_delayed    <= 1'b0;
      ctl_amb_open   <= 1'b0;
      shot_delayed   <= 1'b0;
      ctl_shot_open  <= 1'b0;
      ctl_quota_load <= 1'b0;
    end else begin
      amb_window     <= issue_ambient | (amb_window & ~issue_close);
      amb_delayed    <= amb_window;
      ctl_amb_open   <= amb_delayed;
      shot_delayed   <= shot_window;
      ctl_shot_open  <= shot_delayed;
      ctl_quota_load <= issue_fire;
    end
  end

  // ----------------------------------------------------------------------
  // Report collection
  // ----------------------------------------------------------------------

  // Collection stops in the cycle of the close decision, so the loads hold
  // exactly the reports that the decision saw.
  assign frame_start    = issue_ambient;
  assign collect        = amb_window & ~issue_close;
  assign schedule_start = issue_close & ~close_aborted;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The scheduler pulses ready only while the sequencer waits for it
  assert property (@(posedge clk) disable iff (!rst_n) schedule_ready |-> phase == PHASE_SCHEDULE);

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({issue_ambient, go_idle, issue_close, issue_fire}));

endmodule
