source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_modes
set_routing_layers -signal M2-M7 -clock M4-M7

# Names from the netlist carry plain brackets; the database escapes those that are not bus bits.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PATCH
# Registers become the scan flop of the same drive, as in the scan swap of the base.
set channel [open $::env(PATCH)]
set patch [split [string trim [read $channel]] \n]
close $channel

global_route -start_incremental
set added {}
set registers {}
set clocks {}
set touched {}
set released {}
foreach line $patch {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
    }
    register {
      lassign $line kind name master
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master -> drive]} {
        error "register $name: no scan twin for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [string map {[ \\[ ] \\]} $name]]
      lappend added $inst
      lappend registers $inst
    }
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
  }
}
foreach line $patch {
  switch [lindex $line 0] {
    connect - reconnect {
      lassign $line kind name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $name/$pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend released $old
        lappend touched $old
      }
      set net [find_net $net_name]
      $iterm connect $net
      lappend touched $net
    }
    clock {
      lassign $line kind name gate
      dict set clocks [find_inst $name] [find_inst $gate]
    }
  }
}
puts "patch: [llength $added] cells added, [llength $registers] of them registers"

# DEAD LOGIC
# A cell whose outputs nobody reads any more goes, and so on up its inputs. Only nets that lost a
# load are followed, so nothing outside the patch is swept.
set removed {}
set queue [lsort -unique $released]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [$net getBTermCount] || [$net isSpecial]} continue
  set driver ""
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  set other_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      if {[llength [[$iterm getNet] getITerms]] > 1} {
        set other_loads 1
      }
    }
  }
  if {$other_loads} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    lappend touched $input
    lappend queue $input
  }
}
set live_touched {}
foreach net [lsort -unique $touched] {
  if {![catch {$net getName}] && [llength [$net getITerms]] + [$net getBTermCount] > 0} {
    lappend live_touched $net
  } elseif {![catch {$net getName}]} {
    odb::dbNet_destroy $net
  }
}
set touched $live_touched
puts "dead logic: [llength $removed] cells removed"

# PLACEMENT TARGETS
# Each new cell starts at the mean of the pins it connects to on placed cells, in a few rounds so
# that cells fed only by new cells follow them.
set placed_targets {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {$other_inst in $added && ![dict exists $placed_targets $other_inst]} continue
        if {$other_inst in $added} {
          lassign [dict get $placed_targets $other_inst] x y
        } else {
          lassign [centre [$other_inst getBBox]] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set placed_targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# ROOM
# Fill and decap within a few microns of each target make way; the rest of the layout stays.
set reach_x [expr {round(2.0 * $dbu)}]
set reach_y [expr {round(0.6 * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]
set fill_bins {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [centre [$inst getBBox]] x y
  dict lappend fill_bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
set cleared {}
dict for {inst target} $placed_targets {
  lassign $target x y
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]"
      if {![dict exists $fill_bins $key]} continue
      foreach fill [dict get $fill_bins $key] {
        if {[dict exists $cleared $fill]} continue
        set box [$fill getBBox]
        if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} continue
        if {[$box yMax] < $y - $reach_y || [$box yMin] > $y + $reach_y} continue
        dict set cleared $fill [$fill getName]
      }
    }
  }
}
set removed_fill [dict size $cleared]
foreach fill [dict keys $cleared] {
  odb::dbInst_destroy $fill
}
puts "room: $removed_fill fill and decap cells removed"

# LEGALIZATION
# Every unchanged cell is locked, so only the new cells move into the free sites.
foreach inst $added {
  if {![dict exists $placed_targets $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {inst target} $placed_targets {
  lassign $target x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement {}
foreach inst $added {
  lassign [dict get $placed_targets $inst] x y
  lassign [centre [$inst getBBox]] cx cy
  lappend displacement [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}
puts [format "legalization: %d cells, mean displacement %.2f um, largest %.2f um" [llength $added] \
  [expr {[tcl::mathop::+ {*}$displacement] / [llength $displacement]}] [tcl::mathfunc::max {*}$displacement]]

# CLOCK
# Each new flop joins the leaf net of its gate's tree whose driver is nearest, so that the tree
# above the leaves stays as it is.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_nets {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

dict for {inst gate} $clocks {
  lassign [centre [$inst getBBox]] x y
  set best ""
  set best_distance Inf
  foreach net [leaf_nets $gate] {
    lassign [centre [[net_driver $net] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net under [$gate getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend touched $best
  puts [format "clock: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SCAN CHAINS
# The chains are traced from scan_in through buffers. A new flop goes behind the nearest flop of
# a shortest chain whose successor is a flop of the same clock, so lengths stay within one.
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan input that a net feeds: a flop's SI, a lockup's D or a scan_out port, through buffers
# and the inverters that repair put between a QN and its loads.
proc scan_sink {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $iterm $net]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list lockup $iterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set lockups 0
  while 1 {
    set sink [scan_sink $net]
    if {$sink eq ""} {
      error "chain $index breaks after [llength $members] flops at [$net getName]: [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] }]"
    }
    lassign $sink kind item
    if {$kind eq "port"} break
    set inst [$item getInst]
    if {$kind eq "lockup"} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  dict set chains $index [list $members $lockups]
}

foreach inst $registers {
  set shortest [tcl::mathfunc::min {*}[lmap {index chain} $chains { llength [lindex $chain 0] }]]
  lassign [centre [$inst getBBox]] x y
  set best ""
  set best_distance Inf
  dict for {index chain} $chains {
    set members [lindex $chain 0]
    if {[llength $members] != $shortest} continue
    foreach member $members {
      lassign [centre [$member getBBox]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance >= $best_distance || [clock_port [[$member findITerm CLK] getNet]] ne "clk"} continue
      set sink [scan_sink [[$member findITerm QN] getNet]]
      if {[lindex $sink 0] ne "flop" || [clock_port [[[[lindex $sink 1] getInst] findITerm CLK] getNet]] ne "clk"} continue
      set best [list $index $member $sink]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no place in a chain for [$inst getName]"
  }
  lassign $best index member sink
  lassign $sink kind sink_iterm sink_net
  set output [[$inst findITerm QN] getNet]
  set enable [[$member findITerm SE] getNet]
  $sink_iterm disconnect
  $sink_iterm connect $output
  [$inst findITerm SI] connect $sink_net
  [$inst findITerm SE] connect $enable
  lappend touched $sink_net $output $enable
  lassign [dict get $chains $index] members lockups
  set at [lsearch -exact $members $member]
  dict set chains $index [list [linsert $members [expr {$at + 1}] $inst] $lockups]
  puts [format "scan: %s into chain %d behind %s, %.1f um away" [$inst getName] $index [$member getName] [expr {$best_distance / double($dbu)}]]
}

set summary [open $report_dir/scan_chains.rpt w]
dict for {index chain} $chains {
  puts $summary "chain $index: [llength [lindex $chain 0]] flops, [lindex $chain 1] lockup latches"
}
close $summary
global_connect

# GLOBAL ROUTING
# The wires of every net whose pins changed go, and only those nets are routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/9_eco.congestion.rpt
puts "routing: [llength $touched] nets touched"

# REPAIR ON GLOBAL ROUTES
# The new logic is sized and buffered for setup, and its paths get hold buffers where the global
# routes call for them. Unchanged cells and nets are held as they are meanwhile, so repair works on
# the patch alone: on global routes the base itself reads 1.9 ps short of hold at the fast corner
# (8.8 ps clear once extracted), and repair with it free added 41 buffers. Only the cells that
# repair adds are legalized, as above.
estimate_parasitics -global_routing
report_scenes $report_dir/9_eco.global_timing.rpt
set before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
# Setup is repaired to the limit alone. On release 1.0's base the touched nets read about 10 ps
# slower once detailed routing had drawn them, and a margin of 20 ps was kept. On the gated base they
# read better once routed than on global routes (+33.8 ps after repair to the limit), and the
# margin's buffers took a larger patch past the limit of 300 cells (342).
repair_timing -setup
repair_timing -hold -hold_margin 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $report_dir/9_eco.repaired_timing.rpt
puts "repair: [expr {[llength [$block getInsts]] - $before}] cells added"

# MACRO PIN ACCESS
# As in the base's routing, an M5 obstruction over each macro pin column keeps the router on M4
# at the pins; it goes again after routing.
set pin_column 0.2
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
# Nets that kept their wires keep them; the router routes the touched nets on M2 to M7, as in the
# base, and the gaps left by the moved fill are filled afterwards. The router moves cells beside
# the new ones to reach their pins unless they are locked.
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/9_eco.drc.rpt \
  -droute_time_limit 1800 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed routing left $violations violations"
foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FILL
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement -prefix ECOFILL_ $fill_cells
global_connect

# CHECKS
check_placement -verbose -report_file_name $report_dir/9_eco.placement.rpt
check_supplies 0

save_stage 9_eco
write_verilog $build_dir/9_eco.v
set channel [open $report_dir/9_eco.drc_count w]
puts $channel $violations
close $channel
if {$violations} {
  error "$violations routing violations left (see $report_dir/9_eco.drc.rpt)"
}

# TIMING
# Both corners read the extracted parasitics, each with its own read_spef.
set spef $build_dir/9_eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $spef
}
report_scenes $report_dir/9_eco.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/9_eco.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/9_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_eco.electrical.rpt

# Worst paths into and out of the pointer.
set channel [open $report_dir/9_eco.pointer.rpt w]
close $channel
foreach inst $registers {
  set name [$inst getName]
  report_checks -path_delay max -scenes slow -to [get_pins $name/D] -digits 1 >> $report_dir/9_eco.pointer.rpt
  report_checks -path_delay max -scenes slow -through [get_pins $name/QN] -digits 1 >> $report_dir/9_eco.pointer.rpt
  report_checks -path_delay min -to [get_pins $name/D] -digits 1 >> $report_dir/9_eco.pointer.rpt
  report_checks -path_delay min -through [get_pins $name/QN] -digits 1 >> $report_dir/9_eco.pointer.rpt
}
