source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
read_constraints $::env(SDC_FUNC)

# PLACEMENT
# The target density leaves room for the repair buffers and the scan_en tree of the next stages.
set density 0.62
global_placement -timing_driven -density $density

# The placer lets a few cells spill over the keep-out's edge. Legalizing here clears it and gives
# the stitch the rows that the flops will keep.
detailed_placement
estimate_parasitics -placement

# TIMING
report_worst_slack -max > $report_dir/4_gplace.timing.rpt
report_tns >> $report_dir/4_gplace.timing.rpt

save_stage 4_gplace
