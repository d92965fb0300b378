source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(MODE)

read_libraries
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_MODE)

# Port budgets set by the project's own procedures are written out with their reference pin, so the file reads without them.
set sdc $out_dir/${top}_$mode.sdc
write_sdc $sdc
stamp_view $sdc [list "# $revision revision, $mode mode: make handoff, flow/handoff_sdc.tcl (write_sdc)"]
