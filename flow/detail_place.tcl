source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the block's pins see one known cell.
# Inputs under case analysis (scan_en, scan_mode) are skipped here, and scan_en gets its tree below.
buffer_ports

# REPAIR
# scan_en is under case analysis in this mode, so its tree is only built with -case_ports.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 12
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_place.placement.rpt
optimize_mirroring

# CHECKS
check_supplies 0
check_constraints 6_place

# TIMING
# Slow corner, 5% derates and 35 ps setup uncertainty from the SDC, wires estimated from placement.
estimate_parasitics -placement
set timing $report_dir/6_place.timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 200 -format end -sort_by_slack -digits 1 > $report_dir/6_place.endpoints.rpt
report_design_area > $report_dir/6_place.area.rpt

save_stage 6_place
write_verilog $build_dir/6_place.v

# CONGESTION
# A trial global route after saving, for its overflow map only.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report_dir/6_place.congestion.rpt
