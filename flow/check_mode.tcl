source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
read_constraints $::env(SDC_MODE)
check_constraints mode_$::env(MODE)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/mode_$::env(MODE).timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/mode_$::env(MODE).timing.rpt
