# ----------------------------------------------------------------------
# picture.tcl                 Picture of the placed top
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_BUILD)/placed.def

# Supplies hidden, so that the cells show between the straps
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TOP_BUILD)/placed.png
