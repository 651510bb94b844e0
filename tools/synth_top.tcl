# ----------------------------------------------------------------------
# synth_top.tcl                gatesyn synthesis of genk_tds
# ----------------------------------------------------------------------

lassign $argv file_list sdc_file out_dir strip_lib
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------

# The first file sets the units (ps, fF), so the cell libraries go ahead
# of the partition's timing view.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $strip_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, scan flops and latches come in with the scan
# swap, and the platform bars the xp and x1p sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The partition is a hardened block, bound to its Liberty view
set files [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top genk_tds {*}$files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/genk_tds.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
