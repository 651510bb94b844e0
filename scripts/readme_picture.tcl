# ----------------------------------------------------------------------
# readme_picture.tcl           Small picture of the top for the README
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(TOP_DEF)

# Supplies hidden, so that the partitions and cells show
save_image -resolution 0.45 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
