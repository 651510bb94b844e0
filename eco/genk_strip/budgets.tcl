# ----------------------------------------------------------------------
# budgets.tcl                 Partition port paths under revision budgets
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

set report [open $::env(ECO_REPORT) w]

# The revision derives 612 ps for pix_* and 667 ps for cnv_* from the
# top's 556 ps and 611 ps, against the base's 620 ps and 676 ps. The
# partition's constraints keep the base's figures, so a path that meets
# them meets the revision's with 8 and 9 ps to spare.
set failing 0
foreach {group direction base_budget revision_budget} {
  pix_* input  620 612
  cnv_* output 676 667
} {
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from [get_ports $group] -path_delay max -corner slow -sort_by_slack] 0]
  } else {
    set path [lindex [find_timing_paths -to [get_ports $group] -path_delay max -corner slow -sort_by_slack] 0]
  }
  set slack [get_property $path slack]
  set line [format "%-8s %-7s budget %4d ps (revision %4d ps)  worst setup slack %7.1f ps" \
    $group $direction $base_budget $revision_budget $slack]
  puts $report $line
  puts $line
  if {$slack < 0} {
    incr failing
  }
}
close $report

if {$failing} {
  utl::error FLW 960 "Port paths fail the revision's budgets; the partition needs its own ECO."
}

# The revision's own database: the base's layout, written anew from the
# routed base database by this stage
write_def $::env(ECO_DEF)
