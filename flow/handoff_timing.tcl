source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(CORNER)
set name ${top}_[string tolower $corner]

# DESIGN
# One corner a session: with several loaded, every view would get the slow corner's clock to output.
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The functional constraints less set_driving_cell, whose buffer the model would count into every arc.
set ::clock_tree_built 1
read_constraints $::env(SDC_MODEL)

# MODEL
set lib $out_dir/$name.lib
write_timing_model -library_name $name -cell_name $top $lib

set channel [open $lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $text -> temperature]} {
  error "$lib states no nominal voltage or temperature"
}
set comments [list [format "/* %s revision at %s, %g V, %g C: make handoff, flow/handoff_timing.tcl (write_timing_model) */" $revision $corner $voltage $temperature]]
if {$corner ne "TT"} {
  lappend comments "/* The memories have typical models alone, derated by 10%, so arcs through them are estimates at this corner. */"
}
stamp_view $lib $comments
