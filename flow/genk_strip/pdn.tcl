# ----------------------------------------------------------------------
# pdn.tcl                      Partition power grid on M1, M2 and M5
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and M5 straps over the whole partition, the memory column
# included. The straps are the partition's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# At a pitch of 5.4 um the rails of the north band beside the column were
# up to 4 um from a strap, and VSS dropped 0.58% there. At 4.32 um no rail
# is more than about 2.2 um from one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.35 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories, whose supply straps run on M4 under the M5 straps
define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
