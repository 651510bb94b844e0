# ----------------------------------------------------------------------
# scan_swap.tcl               Scan flops for the top's own registers
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops and their scan twins
# DFFHQN and DFFLQN map to SDFH and SDFL of the same drive and Vt. The
# reset synchronizers keep their asynchronous flops, since no scan flop
# of the kit has a clear and test_mode bypasses them in shift.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_.*)$} $master_name -> edge drive suffix]} {
    if {[string match DFFASRHQN* $master_name]} {
      incr kept
    } elseif {[string match DFF* $master_name]} {
      utl::error FLW 950 "[$inst getName] is a $master_name, which has no scan twin."
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF$edge$drive$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 951 "No scan flop SDF$edge$drive$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 952 "Swapped $swapped flops for scan flops, kept $kept asynchronous flops."
