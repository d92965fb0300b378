# CLOCKS
# The tester drives both clocks from one source during shift, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes reset straight from the pins, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# PORT BUDGETS, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

set core_inputs [get_ports {rst_n cand_tvalid cand_tdata[*] cand_tlast rho_valid rho_data[*] out_tready scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {cand_tready rho_ready out_tvalid out_tdata[*] out_tlast scan_out[*]}]
set port_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$port_clock -max 4000 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 4000 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs
