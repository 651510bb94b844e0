# ----------------------------------------------------------------------
# pdn.tcl                     Top power grid and partition straps
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows, straps and mesh
# The mesh carries the partitions' 340 mW from bumps on M9. At a pitch of
# 43.2 um on M8 and M9 and 21.6 um on M7 it dropped 17.7 % on VDD and
# 38.3 % on VSS. Each partition draws its 60 mA through the M6 straps
# that cross its M5 stripes, so M6 is as dense as the channels allow.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via spacing above M6
# The default via arrays above M6 put cuts 34 nm apart, under the
# 45 nm of V6 and V7 and the 57 nm of V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's M5 stripes are its supply pins and take the top's
# M6 straps across them.
define_pdn_grid -name strip -macro -cells genk_strip -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid strip -layers {M5 M6}
