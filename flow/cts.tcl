source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(INPUT_DB)
read_modes
set db [ord::get_db]
set block [ord::get_db_block]

# Tree wires run on M5 and above, whose resistance is well under the platform's mean clock value.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Each macro clock pin sits behind its own clock gate. The pins come off their nets before the tree
# is built, so that the builder gives the macros no tree of their own, and go back on afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_property $pin liberty_port]
    if {![get_property $port is_clock]} continue
    set iterm [$inst findITerm [get_property $port name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_pins $iterm $net
    $iterm disconnect
  }
}
puts "took [expr {[llength $macro_pins] / 2}] macro clock pins off their nets"

# TREES
# BUFx12 throughout. A skew limit of 0 asks for no skew on purpose, and repair then keeps the tree
# and the macro branches hung on it below.
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root BUFx12_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew 0
report_cts -out_file $report_dir/7_cts.tree.rpt

# A clock of a few registers can be left without a tree. A buffer behind its port then gives it one.
proc port_sinks {clock} {
  set count 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      incr count
    }
  }
  return $count
}

foreach clock {clk reg_clk} {
  if {[port_sinks $clock]} {
    set net [get_nets -of_objects [get_ports $clock]]
    insert_buffer -net [get_name $net] -buffer_cell $clock_root -buffer_name ${clock}_root -net_name ${clock}_root
    puts "$clock had no tree: buffered its port"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# MACRO BRANCHES
# Each gate drives its macro pin (25 fF) through a clock buffer at the pin, which keeps the edge
# sharp. The branch from the tree to the pin then takes about 90 ps, so it starts from a tap buffer
# on a net some levels above the leaves, chosen so that the macro is clocked a little ahead of the
# flops. The tap buffer stands at the chosen net's nearest load, so the net itself gains only a pin
# and the long wire to the gate is the tap buffer's own.
foreach {iterm net} $macro_pins {
  $iterm connect $net
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain_name {text} {
  string map {\\ "" [ "" ] "" / _ . _} $text
}

proc centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] status x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set macro_clock_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set macro_branches {}
foreach {iterm net} $macro_pins {
  set name [plain_name [iterm_name $iterm]]
  set gate [[driver_of $net] getInst]
  insert_buffer -net [$net getName] -buffer_cell $macro_clock_buffer -location [centre $iterm] \
    -buffer_name ${name}_drive -net_name ${name}_drive
  set tap [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $tap_buffer \
    -buffer_name ${name}_tap -net_name ${name}_tap]
  lappend macro_branches [sta::sta_to_db_inst $tap] [iterm_name $iterm]
}

# CONSTRAINTS AFTER THE TREE
# With the tree built the SDC propagates the clocks and moves the port budgets to the mean arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc flop_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Only nets ahead of every clock gate qualify: a macro gate hung behind another gate would be
# switched off by that gate's enable too. Tap buffers are no part of the tree.
proc ungated_tree_loads {clock} {
  set loads {}
  set front [list [[ord::get_db_block] findNet $clock]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_tap* [$inst getName]]} continue
      if {[driver_of $net] ne "NULL"} {
        lappend loads [list $net $iterm [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# Of the loads whose arrival lies within the tolerance of the wanted one, the nearest to the gate.
proc hang {tap wanted} {
  global tree_loads tolerance
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set gate_pin $iterm
    }
  }
  lassign [centre $gate_pin] x y
  set best ""
  set best_cost Inf
  foreach load $tree_loads {
    lassign $load net iterm arrival
    lassign [centre $iterm] load_x load_y
    set cost [expr {abs($load_x - $x) + abs($load_y - $y) + 10.0 * max(0.0, abs($arrival - $wanted) - $tolerance)}]
    if {$cost < $best_cost} {
      set best [list $net $load_x $load_y]
      set best_cost $cost
    }
  }
  lassign $best net load_x load_y
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $tap setLocation [expr {round($load_x * $dbu)}] [expr {round($load_y * $dbu)}]
  $tap setPlacementStatus PLACED
}

# The first pass reads the branch delay with the tap where insert_buffer left it. The second
# corrects what the new wire and place added.
set macro_lead 20.0
set tolerance 8.0
set tree_loads [ungated_tree_loads clk]
set target [expr {[flop_mean clk] - $macro_lead}]
foreach {tap macro_pin} $macro_branches {
  set branch [expr {[late_arrival $macro_pin] - [late_arrival [$tap getName]/A]}]
  hang $tap [expr {$target - $branch}]
}
estimate_parasitics -placement
foreach {tap macro_pin} $macro_branches {
  set error [expr {[late_arrival $macro_pin] - $target}]
  if {abs($error) > $tolerance} {
    hang $tap [expr {[late_arrival [$tap getName]/A] - $error}]
  }
}
detailed_placement
estimate_parasitics -placement

# UNLOADED TREE BUFFERS
# A leaf buffer whose only sink was a macro gate is left without loads once that gate's tap buffer
# hangs elsewhere. Such a buffer still switches every cycle, so it is taken out, and its driver with
# it when that is left without loads too.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads || [llength [$net getBTerms]]} continue
      if {[$net getSigType] ne "CLOCK"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "removed $removed clock buffers without loads"

set hookups [open $report_dir/7_cts.macro_branches.rpt w]
puts $hookups [format "flops' mean %.1f ps, target %.1f ps (late arrival, slow corner)" [flop_mean clk] $target]
foreach {tap macro_pin} $macro_branches {
  puts $hookups [format "%-56s %6.1f ps, tap on %s" $macro_pin [late_arrival $macro_pin] [[[$tap findITerm A] getNet] getName]]
}
close $hookups

report_scenes $report_dir/7_cts.tree_timing.rpt

# REPAIR
# Setup is repaired at the slow corner and hold at both corners in both modes. The hold margin
# covers what routing and extraction take from the estimates here, and the few picoseconds that
# flat timing at the top reads worse than the block alone.
set hold_margin 10
repair_design -slew_margin 12
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts.placement.rpt
optimize_mirroring

# CHECKS
check_supplies 0
check_tree_constraints 7_cts

# TIMING
estimate_parasitics -placement
report_scenes $report_dir/7_cts.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/7_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack -digits 1 > $report_dir/7_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts.electrical.rpt
report_design_area > $report_dir/7_cts.area.rpt

save_stage 7_cts
