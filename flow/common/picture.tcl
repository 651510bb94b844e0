# ----------------------------------------------------------------------
# picture.tcl                  Picture of the placed partition
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STRIP_BUILD)/placed.def

save_image -resolution 0.1 $::env(STRIP_BUILD)/placed.png
