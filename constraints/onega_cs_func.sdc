# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes reset through the synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The macros come with a typical view alone, so their delays carry 10% each way.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# candidates
set_input_delay {*}$core_clock -max 450 [get_ports {cand_tvalid cand_tdata[*] cand_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {cand_tvalid cand_tdata[*] cand_tlast}]
set_output_delay {*}$core_clock -max 500 [get_ports cand_tready]
set_output_delay {*}$core_clock -min 0 [get_ports cand_tready]

# densities
set_input_delay {*}$core_clock -max 550 [get_ports {rho_valid rho_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rho_valid rho_data[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports rho_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rho_ready]

# survivors
set_input_delay {*}$core_clock -max 500 [get_ports out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports out_tready]
set_output_delay {*}$core_clock -max 500 [get_ports {out_tvalid out_tdata[*] out_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_tvalid out_tdata[*] out_tlast}]

# register port
set_input_delay {*}$port_clock -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_clock -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan, 40% of the core period
set_input_delay {*}$core_clock -max 444.4 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 444.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# CROSSINGS
proc crossing_registers {pattern} {
  set registers [get_cells $pattern]
  if {[llength $registers] == 0} {
    error "crossing register pattern $pattern matches nothing"
  }
  return $registers
}
set port_side [crossing_registers {u_regs.port_*}]
set core_side [crossing_registers {u_regs.core_ack_q* u_regs.core_read_data_q*}]

# The register port's request, address and data are sampled by clk only after the two-flop synchronizer has seen the request, so one core period bounds them and hold does not apply.
set_max_delay 1111 -ignore_clock_latency -from $port_side -to [get_clocks clk]
set_false_path -hold -from $port_side -to [get_clocks clk]

# The acknowledge and read data go back to reg_clk the same way, read data being loaded only after the synchronized acknowledge.
set_max_delay 1111 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
set_false_path -hold -from $core_side -to [get_clocks reg_clk]

# The scan chains pass between the two clocks through lockup latches, a path that only shift mode
# uses. It gets the same bound as the other crossings once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 1111 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# RESETS
# Both resets assert asynchronously and are released through their own synchronizers, so they get one core period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
