# ----------------------------------------------------------------------
# classify_load.tcl            Layout and timing modes for classification
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 1000 "classify: missing input, $variable names no file."
  }
  if {![file readable $::env($variable)]} {
    utl::error FLW 1001 "classify: missing input, cannot read $::env($variable) ($variable)."
  }
  return $::env($variable)
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# A revision may exist only as DEF, since its database was the base's
set layout [input_file CLASSIFY_LAYOUT]
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $layout

  # A DEF holds no routing layers, which the placement estimate follows
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_db $layout
}

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The layout's own constraints are the mode that the flow repaired. The
# first set_mode renames the default mode, whose scenes are the corners.
set_mode flow
read_sdc [input_file CLASSIFY_SDC]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  dict set ::hold_margin $corner $::env(HOLD_SLACK_MARGIN)
}

# A top also had hold repaired in scan shift, where clk and reg_clk come
# from one source and the paths between them are timed. Its constraints
# get a mode and scenes of their own.
if {[env_var_exists_and_non_empty CLASSIFY_SHIFT_SDC]} {
  set ::env(SIGNOFF_MODE)   shift
  set ::env(TEST_PINS_FREE) 0
  set ::clock_tree_built 1
  read_sdc -mode shift [input_file CLASSIFY_SHIFT_SDC]
  set_mode shift
  set_propagated_clock [all_clocks]
  set shift_margin $::env(HOLD_SLACK_MARGIN)
  if {[env_var_exists_and_non_empty SHIFT_HOLD_MARGIN]} {
    set shift_margin $::env(SHIFT_HOLD_MARGIN)
  }
  foreach corner $::env(CORNERS) {
    define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    dict set ::hold_margin ${corner}_shift $shift_margin
  }
  set_mode flow
}

# Hold is reported at the fast corner, in every mode
set ::scenes      [dict keys $::hold_margin]
set ::fast_scenes [lsearch -all -inline -regexp $::scenes "^$::env(CLASSIFY_HOLD_CORNER)(_|\$)"]

set ::block [ord::get_db_block]

# Worst hold slack of each endpoint over the given scenes, in ps
proc hold_slacks {pins scenes} {
  set slacks {}
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -to $pins -scenes $scene \
      -endpoint_path_count 1 -group_path_count [llength $pins]]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}
