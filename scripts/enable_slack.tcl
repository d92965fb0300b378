# ENABLE SLACK OF THE CLOCK GATES
# Setup slack at SS and hold slack at FF of every clock gate's enable pin (ENA), in functional mode
# on the routed database with its extracted parasitics, summed by bank: a bank is the gate's
# instance name with every index replaced by *. An enable with no timed path, or a negative slack,
# stops the run after the report is written.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set database $::env(INPUT_DB)
foreach file [list $database $::env(SPEF)] {
  if {![file exists $file]} {
    error "no file $file"
  }
}
open_corner_stage $database
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(SPEF)
}

# The slack of the worst path to a pin in one scene, read from the timer's end-point report. A pin
# without a path, or a report that does not parse, gives "none".
proc pin_slack {pin scene delay} {
  with_output_to_variable text {report_checks -to $pin -scenes $scene -path_delay $delay -format end -digits 2}
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 4 && [lindex $fields 0] eq [get_full_name $pin]} {
      set slack [lindex $fields end-1]
      if {[string is double -strict $slack]} {
        return $slack
      }
    }
  }
  return none
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  error "no clock gate in $database"
}

set failures {}
set banks [dict create]
foreach name [lsort $gates] {
  set pin [get_pins $name/ENA]
  set setup [pin_slack $pin slow max]
  set hold [pin_slack $pin fast min]
  if {$setup eq "none" || $hold eq "none"} {
    lappend failures "$name/ENA: no timed path (setup $setup, hold $hold)"
    continue
  }
  if {$setup < 0 || $hold < 0} {
    lappend failures "$name/ENA: setup $setup ps, hold $hold ps"
  }
  # Bus indices stand escaped in the database's names.
  set bank [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
  dict lappend banks $bank [list $setup $hold]
}

set report [open $::env(REPORT) w]
puts $report "Clock-gate enables (ENA), functional mode, routed database $database, extracted parasitics."
puts $report "Setup slack at SS and hold slack at FF in ps; [llength $gates] gates, [llength $failures] failures."
puts $report [format "%-60s %5s %9s %9s %9s" bank gates "setup min" "setup avg" "hold min"]
set all_setups {}
set all_holds {}
dict for {bank values} $banks {
  set setups [lmap value $values { lindex $value 0 }]
  set holds [lmap value $values { lindex $value 1 }]
  set mean [expr {[tcl::mathop::+ {*}$setups] / double([llength $setups])}]
  puts $report [format "%-60s %5d %9.1f %9.1f %9.1f" $bank [llength $values] \
    [tcl::mathfunc::min {*}$setups] $mean [tcl::mathfunc::min {*}$holds]]
  lappend all_setups {*}$setups
  lappend all_holds {*}$holds
}
if {[llength $all_setups]} {
  set mean [expr {[tcl::mathop::+ {*}$all_setups] / double([llength $all_setups])}]
  puts $report [format "%-60s %5d %9.1f %9.1f %9.1f" "all gates" [llength $all_setups] \
    [tcl::mathfunc::min {*}$all_setups] $mean [tcl::mathfunc::min {*}$all_holds]]
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
close $report

if {[llength $failures]} {
  error "enable slack: [llength $failures] failures, the first: [lindex $failures 0]"
}
puts "enable slack: PASS, [llength $gates] gates ($::env(REPORT))"
