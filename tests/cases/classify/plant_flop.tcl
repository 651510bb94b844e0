# ----------------------------------------------------------------------
# plant_flop.tcl               Layout copy with an unclassifiable cell
# ----------------------------------------------------------------------

# The first delay cell of the layout becomes a flip-flop of the same name
# on the same nets, with its clock left open. Delay cells come only from
# hold repair, so the cell is one that synthesis did not make.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]

set delay_cell ""
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set delay_cell $inst
    break
  }
}
if {$delay_cell eq ""} {
  utl::error FLW 1010 "plant_flop: no delay cell in $::env(PLANT_FROM)."
}

set name   [$delay_cell getName]
set input  [[$delay_cell findITerm A] getNet]
set output [[$delay_cell findITerm Y] getNet]
set origin [$delay_cell getLocation]
odb::dbInst_destroy $delay_cell

set flop [odb::dbInst_create $block $flop_master $name]
$flop setLocation {*}$origin
$flop setPlacementStatus PLACED
[$flop findITerm D] connect $input
[$flop findITerm QN] connect $output
global_connect

write_db $::env(PLANT_TO)
utl::info FLW 1011 "plant_flop: $name is now a [$flop_master getName] in $::env(PLANT_TO)"
