# ----------------------------------------------------------------------
# genk_tds.sdc                 Top-level constraints, func and shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "genk_tds.sdc: unknown mode $mode"
}

# The layout flow leaves scan_en free in its functional reading too, so
# that repair sees the shift paths beside the functional ones. test_mode is
# static in every mode.
set test_pins_free [expr {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)}]

# ----------------------------------------------------------------------
# Clocks clk and reg_clk
# ----------------------------------------------------------------------

set period [dict get {func 1111 shift 10000} $mode]

create_clock -name clk     -period $period [get_ports clk]
create_clock -name reg_clk -period 10000   [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk reg_clk}]

# In shift the tester drives both clocks from one source in phase, so they
# stay related and every path between them is timed in full. In func they
# are asynchronous, and only the crossings below join them.

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------

# Shift holds test_mode high, which opens every clock gate and bypasses
# the reset synchronizers, and leaves scan_en free, since the tester
# switches it between shift and capture. Functional timing holds both low.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports test_mode]
if {$mode eq "func" && !$test_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# The flow's functional reading times scan_en on clk at the functional
# period. Its fan-out to the reg_clk flip-flops switches only in test,
# where both clocks come from one source and the shift mode times it, so
# it is cut from reg_clk here.
if {$mode eq "func" && $test_pins_free} {
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# ----------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel readout, converter bank and emitter command bus
set_input_delay  {*}$outside -max 444 [get_ports pix_*]
set_input_delay  {*}$outside -min 0   [get_ports pix_*]
set_output_delay {*}$outside -max 500 [get_ports cnv_*]
set_output_delay {*}$outside -min 0   [get_ports cnv_*]
set_output_delay {*}$outside -max 556 [get_ports emit_*]
set_output_delay {*}$outside -min 0   [get_ports emit_*]

# Scan, as at the partitions: chain ends leave on lockup latches that open
# at the falling edge. Chain 0 starts on the reg_clk flip-flops, so its
# input is budgeted on reg_clk below.
set scan_in_share  [dict get {func 0.40 shift 0.65} $mode]
set scan_out_share [dict get {func 0.20 shift 0.40} $mode]
set scan_clk_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

set_input_delay  {*}$outside -max [expr {$scan_in_share * $period}] $scan_clk_inputs
set_input_delay  {*}$outside -min 0 $scan_clk_inputs
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The partitions allow their scan_en and test_mode pins 40% of the period
# after the clock, so the top's port takes 20% and its buffer tree the rest.
set_input_delay  {*}$outside -max [expr {0.20 * $period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Port budgets on reg_clk
# ----------------------------------------------------------------------

# The ports are named one by one, so that no budget reaches reg_clk, and
# reg_rst_n has its own below
set port_outside [at_mean_arrival reg_clk]

set_input_delay  {*}$port_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$port_outside -min 0    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_outside -min 0    [get_ports {reg_ack reg_rdata*}]

# Head of scan chain 0, on the reg_clk flip-flops
set_input_delay  {*}$port_outside -max [expr {$scan_in_share * 10000}] [get_ports {scan_in[0]}]
set_input_delay  {*}$port_outside -min 0 [get_ports {scan_in[0]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# In func, rst_n and reg_rst_n are asserted asynchronously and reach only
# the clear pins of the reset synchronizers. Their delay is bounded to one
# period of clk, and hold has no meaning for an input that no clock
# launches. In test mode the synchronizers are bypassed and the tester
# drives both pins from the clocks' source, so they take the test pins'
# budget on their own clocks.
if {$mode eq "func"} {
  set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
  set_input_delay {*}$outside      -max [expr {0.20 * $period}] [get_ports rst_n]
  set_input_delay {*}$outside      -min 0 [get_ports rst_n]
  set_input_delay {*}$port_outside -max [expr {0.20 * 10000}] [get_ports reg_rst_n]
  set_input_delay {*}$port_outside -min 0 [get_ports reg_rst_n]
}

# ----------------------------------------------------------------------
# Register port crossings, func only
# ----------------------------------------------------------------------

if {$mode eq "func"} {
  # Request level into its two-flop synchronizer on clk. The bound keeps
  # the wire within one clk period, so the synchronizer's latency holds.
  # Hold is meaningless between unrelated clocks.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] \
    -to [get_pins u_reg_block.u_request_sync.stage1*/D]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_reg_block.u_request_sync.stage1*/D]

  # Held write, address and data, stable from before the request rises.
  # The command registers take them at least two clk cycles after the
  # synchronized request, so one clk period bounds their settling.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] \
    -to [get_pins u_reg_block.command_*/D]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_reg_block.command_*/D]

  # Acknowledge level into its two-flop synchronizer on reg_clk
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] \
    -to [get_pins u_reg_port.u_ack_sync.stage1*/D]
  set_false_path -hold -from [get_clocks clk] -to [get_pins u_reg_port.u_ack_sync.stage1*/D]

  # Read data, held from before the acknowledge rises and taken only after
  # two successive high samples of the synchronized acknowledge
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] \
    -to [get_pins u_reg_port.reg_rdata*/D]
  set_false_path -hold -from [get_clocks clk] -to [get_pins u_reg_port.reg_rdata*/D]
}
