# LIBRARIES
# A memory on the mutant's path comes as its model, and modules that the mutant cannot reach may be boxes.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# REGISTERS
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# A 128-word memory model holds 8,192 bits.
set_memory_limit 8192

# DESIGN
set boxes [concat {*}[lmap box $::env(BOXES) {list -blackbox $box}]]
read_rtl -top $::env(TOP) {*}$boxes {*}[split [string trim [read [open $::env(SOURCES)]]] "\n"]

# SYNTHESIS
file mkdir $::env(OUT_DIR)
synthesize -stages $::env(OUT_DIR)/stages
write_netlist $::env(OUT_DIR)/net.v
