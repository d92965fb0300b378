source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQNx<n> becomes the SDFHx<n> of the same drive, but for the reset and crossing
# synchronizers, which stay off the chains. The masters differ in pin count, which swapMaster refuses,
# so a new instance takes over the name, connections and place of the old one. SI and SE stay open
# for the stitch after global placement.
set swapped 0
set synchronizers 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {[is_synchronizer $inst]} {
    incr synchronizers
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master -> drive]} {
    lappend unscannable "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename $name.replaced
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  incr swapped
}
if {$synchronizers == 0} {
  error "no flop matches the synchronizer patterns $synchronizer_patterns"
}
if {[llength $unscannable]} {
  error "flops without a scan twin outside the synchronizers: [join [lrange $unscannable 0 9] {, }]"
}
global_connect
set summary [open $report_dir/scan_swap.rpt w]
puts $summary "swapped $swapped flops to SDFH, left $synchronizers synchronizer flops"
close $summary
puts "swapped $swapped flops to SDFH, left $synchronizers synchronizer flops"

save_stage 3_scan
