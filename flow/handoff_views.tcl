source [file join [file dirname [info script]] handoff_common.tcl]

read_libraries
read_db $::env(INPUT_DB)

# ABSTRACT
# Shapes are kept as drawn within 20 um of the die edge, a band that takes in the pins and the
# keep-out (17.16 um from the south and east edges), so the keep-out stays open on M1 to M3.
# Farther in, every layer in use is closed.
set lef $out_dir/$top.lef
write_abstract_lef -edge_detail 20 $lef
stamp_view $lef [list "# $revision revision: make handoff, flow/handoff_views.tcl (write_abstract_lef)"]

# PARASITICS
# The kit has one set of RC rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
