source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTING
# A quarter of each layer is held back for the detailed router's own detours. Overflow stops the run.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/8_route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The routes give the wire lengths that placement could only estimate, so setup and hold are
# repaired once more with the margins of the clock tree stage.
set hold_margin 10
estimate_parasitics -global_routing
report_scenes $report_dir/8_route.global_timing.rpt
global_route -start_incremental
# The block keeps its slews at 0.29 ns or less at SS, under the kit's 0.32 ns, so that the chip
# has some margin at its boundary. 12% of the limit leaves 0.28 ns here, because sign-off's
# extraction read a few picoseconds more than the router's.
repair_design -slew_margin 12
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Hold repair does not keep to the slew limit: one BUFx2 that it put on the net to 17 write-mask
# pins of a particle memory gave 0.53 ns at SS against the 0.32 ns limit. The design rules are
# repaired once more after it.
repair_design -slew_margin 12

# AO332x1 has eight inputs in a cell of five sites, and where two of them stood side by side with
# other dense cells the router was left without tracks to reach their pins. A free site on each
# side gives it that room.
set_placement_padding -masters {AO332x1_ASAP7_75t_L} -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_route.congestion_repaired.rpt
global_connect

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so the check is run
# and any finding stops the run.
set antennas [check_antennas -report_file $report_dir/8_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations on global routes"
}

# DECAP AND FILL
# Every gap of the rows is filled before detailed routing, with decap where it fits and plain fill
# in the rest, so that the router sees the decap cells' M1 shapes.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix FILL_ $fill_cells
global_connect

# MACRO PIN ACCESS
# The macros' pins are 24 nm squares on M4 at one edge, 144 nm apart. Where they fall on M5
# tracks (the west pair memories) the router reached them from M5 above, stacked vias along the
# edge and could not clear the spacing between them. An M5 obstruction over each pin column makes
# it leave every pin on M4 instead.
set pin_column 0.2
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left Inf
  set right -Inf
  set bottom Inf
  set top -Inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set macro [$inst getBBox]
  if {$left - [$macro xMin] < [$macro xMax] - $right} {
    set x1 [$macro xMin]
    set x2 [expr {[$macro xMin] + round($pin_column * $dbu)}]
  } else {
    set x1 [expr {[$macro xMax] - round($pin_column * $dbu)}]
    set x2 [$macro xMax]
  }
  lappend pin_obstructions [odb::dbObstruction_create $block $m5 $x1 $bottom $x2 $top]
}

# DETAILED ROUTING
# Signal wires run on M2 to M7, as global routing planned them; M1 is reached only by the vias
# onto the cells' pins. With M1 open to wires, the router laid short M1 jogs across cell pins, and
# where such a jog crossed a pin's V0 the M1 around the via was no longer its width in either
# direction (V0.M1.AUX.3 beside an AO21x1 and an OR2x2, run signoff-2). Nothing is routed above
# M7. The time limit ends a route that does not converge.
set bottom_layer M2
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer M7 -output_drc $report_dir/8_route.drc.rpt \
  -droute_time_limit 3600 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed routing left $violations violations"

# ROOM AT THE LAST MARKERS
# What the router leaves is a few places where dense mux cells crowd their pins ("more nets than
# tracks"); running it again changed nothing. The cells within a micron of each marker get two free
# sites on each side, and the nets of the cells that moved are routed again. One round only: a
# second round on a larger design moved so many cells that thousands of pins were walled in.
set rounds 0
set last_count Inf
while {$violations && $violations < $last_count && $rounds < 1} {
  incr rounds
  set last_count $violations
  set channel [open $report_dir/8_route.drc.rpt]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set reach [expr {round(1.0 * $dbu)}]
  set crowded {}
  foreach {match x1 y1 x2 y2} $markers {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
      set cell [$inst getBBox]
      if {[$cell xMax] < [lindex $box 0] - $reach || [$cell xMin] > [lindex $box 2] + $reach} continue
      if {[$cell yMax] < [lindex $box 1] - $reach || [$cell yMin] > [lindex $box 3] + $reach} continue
      lappend crowded [$inst getName]
    }
  }
  set crowded [lsort -unique $crowded]
  puts "making room around [llength $crowded] cells at [expr {[llength $markers] / 5}] markers"
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  global_route -start_incremental
  set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer M7 -output_drc $report_dir/8_route.drc.rpt \
    -droute_time_limit 1800 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "after round $rounds of making room, detailed routing left $violations violations"
}

# The pin obstructions are the router's guide alone, and leave with it.
foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
check_placement -verbose -report_file_name $report_dir/8_route.placement.rpt
check_supplies 0

save_stage 8_route
write_verilog $build_dir/8_route.v
# Violations that the router leaves are fixed by the ECO stage on this database; the count is
# written for it and the run goes on to timing.
set channel [open $report_dir/8_route.drc_count w]
puts $channel $violations
close $channel
if {$violations} {
  puts "WARNING: $violations routing violations left (see $report_dir/8_route.drc.rpt)"
}

# TIMING
# The database is saved first, because extraction drops the router's patches. The kit has one set
# of RC rules, which serves both corners.
set spef $build_dir/8_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $spef
}
report_scenes $report_dir/8_route.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/8_route.setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -digits 1 > $report_dir/8_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_route.electrical.rpt
report_design_area > $report_dir/8_route.area.rpt
report_wire_length -summary > $report_dir/8_route.wire.rpt

# A slew, load or fanout violation on the extracted routes is printed, as the routing violations are.
set channel [open $report_dir/8_route.electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $channel]]
close $channel
if {$electrical} {
  puts "WARNING: $electrical electrical violations on the extracted routes (see $report_dir/8_route.electrical.rpt)"
}
