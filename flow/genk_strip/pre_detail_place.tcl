# ----------------------------------------------------------------------
# pre_detail_place.tcl         Port buffers into the bands, spares freed
# ----------------------------------------------------------------------

# The port buffers that placement adds belong to no group, so the placer
# keeps them out of the bands, and each port net would cross a band's edge
# twice. Every buffer between a band's pins and its group joins the group
# here, next to its pin, and legalization finds it a site in the band.
set block [ord::get_db_block]

foreach {name pattern} {south_registers pix_* north_registers cnv_*} {
  set group  [$block findGroup $name]
  set region [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0

  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pin   [$bterm getBBox]
    set net   [$bterm getNet]

    # Inward along the port's net until a member of the group
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue

        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$region xMin]), [$region xMax] - $width)}]
        set y [expr {[$pin yMin] < [$region yMin] ? [$region yMin] : [$region yMax] - $height}]
        $inst setLocation $x $y
        $group addInst $inst
        incr joined

        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
      set net $next
    }
  }
  puts "pre_detail_place: $joined buffers of $pattern join $name"
}

# Spare groups legalized with the rest
set released 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "pre_detail_place: $released spare cells released for legalization"
