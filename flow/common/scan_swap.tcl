# ----------------------------------------------------------------------
# scan_swap.tcl                Flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------

# The kit has no scan replacement command. Each DFFHQNx* becomes the SDFHx*
# of the same drive and threshold, which also has only QN, so the data
# keeps its polarity. SI stays open until the chains are stitched.

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavor]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# Every register must be on a chain
if {[llength $refused]} {
  error "scan_swap: no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
