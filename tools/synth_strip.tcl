# ----------------------------------------------------------------------
# synth_strip.tcl              gatesyn synthesis of genk_strip
# ----------------------------------------------------------------------

lassign $argv file_list sdc_file out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ----------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------

# The first file sets the units (ps, fF), so the cell libraries go ahead
# of the memories.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Scan flip-flops and lockup latches come in with the scan swap, DFFHQx4
# has no scan twin, and the platform bars the xp and x1p sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set files [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top genk_strip {*}$files

set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/genk_strip.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
