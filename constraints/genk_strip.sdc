# ----------------------------------------------------------------------
# genk_strip.sdc               Partition constraints, func and shift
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
  error "genk_strip.sdc: unknown mode $mode"
}

# The layout flow leaves the test pins free in its functional reading, so
# that repair sees the shift paths beside the functional ones.
set test_pins_free [expr {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)}]

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------

set period [dict get {func 1111 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# Both memories have a single typical Liberty view, so they take 10%
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------

# Shift holds test_mode high, which opens every clock gate, and leaves
# scan_en free, since the tester switches it between shift and capture.
# Functional timing holds both low.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} elseif {!$test_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel readout, registered at the south edge. The top's 444 ps, plus 56 ps
# for the top's port buffer, band wire and port register skew, give a base
# of 500 ps. A reserve of 120 ps on top of that covers the revised 556 ps
# without new cells.
set_input_delay {*}$outside -max 620 [get_ports pix_*]
set_input_delay {*}$outside -min 0   [get_ports pix_*]

# Converter bank, registered at the north edge. The top's 500 ps plus the
# same 56 ps give a base of 556 ps, and the 120 ps reserve covers the
# revised 611 ps.
set_output_delay {*}$outside -max 676 [get_ports cnv_*]
set_output_delay {*}$outside -min 0   [get_ports cnv_*]

# Control from the top and load and status reports to it are registered at
# both ends. The top's side takes 60% of the period for up to 380 um of
# repeated wire from the west region. Its register and repeaters also give
# a minimum of 20 ps, which the top's timing with the partition's views
# holds it to, so the control inputs need no hold delay here.
set_input_delay  {*}$outside -max 667 [get_ports ctl_*]
set_input_delay  {*}$outside -min 20  [get_ports ctl_*]
set_output_delay {*}$outside -max 667 [get_ports {load_* stat_*}]
set_output_delay {*}$outside -min 0   [get_ports {load_* stat_*}]

# Reset from the last stage of the top's distribution pipeline. It is
# synchronous here and fans out to every register, so the partition keeps
# 60% of the period for its buffer tree.
set_input_delay {*}$outside -max 444 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# In shift each chain leaves on a lockup latch that opens at the falling
# edge. Its scan_out is due by 60% of the period and reaches the next
# partition's scan_in by 65%. In func the chains are idle and short
# budgets keep them timed.
set scan_in_share  [dict get {func 0.40 shift 0.65} $mode]
set scan_out_share [dict get {func 0.20 shift 0.40} $mode]

set_input_delay  {*}$outside -max [expr {$scan_in_share * $period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable and test mode come from the tester through the top's buffer
# trees, which take 40% of the period.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
