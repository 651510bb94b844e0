# ----------------------------------------------------------------------
# final_picture.tcl           Picture of the routed top
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_BUILD)/final.def

save_image -resolution 0.1 $::env(TOP_BUILD)/final.png
