# SETTINGS
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first because their Liberty sets the time unit (ps).
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeregfile_128x64.lib]
read_lef [list \
  $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeregfile_64x64.lef \
  $lef_dir/fakeregfile_128x64.lef]

# CELLS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQNx* for the SDFH swap after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# REGISTERS
# Registers keep their names and polarity so that equivalence and sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_reset_inputs {rst_n reg_rst_n}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
