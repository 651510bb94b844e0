# ----------------------------------------------------------------------
# metal_only_load.tcl         Spliced DEF as the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MECO_SPLICED_DEF)
set block [ord::get_db_block]

# dont_touch as the patched database had it
set channel [open $::env(MECO_DONT_TOUCH)]
foreach line [split [string trim [read $channel]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> kind name
  switch -- $kind {
    inst { set object [$block findInst $name] }
    net  { set object [$block findNet $name] }
    default { set object NULL }
  }
  if {$object eq "NULL"} {
    close $channel
    utl::error FLW 722 "No $kind $name in the spliced layout."
  }
  $object setDoNotTouch 1
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
