source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# DESIGN
set database $::env(INPUT_DB)
if {![file exists $database]} {
  error "no database $database"
}
open_corner_stage $database
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "extracted"} {
  set spef [file join $report_dir clock_report.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# LATENCY
# The late arrival of the rising edge at each clock pin, read from the timer's own report so that
# every corner is read alone. A pin whose report has no such line stops the run.
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in corner $corner: $text"
  }
  return $late
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# A clock has a tree when no clock pin of a register, macro or clock gate is left on the net of its
# port.
proc untreed_pins {clock} {
  set net [get_nets -of_objects [get_ports $clock]]
  set count 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
    if {[get_property $pin is_register_clock] || [string match ICG* $master]} {
      incr count
    }
  }
  return $count
}

# MACRO CLOCK PINS
# A two-port macro has a clock pin for each port, and both are listed.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend macro_pins [list $pin [get_name $clock]]
      }
    }
  }
}

# GATES
# A flop is gated when the way back from its clock pin through the tree's buffers meets a clock
# gate. The count of gates on that way is kept, so nested gates show.
proc net_gates {net} {
  global gate_depth
  set name [$net getName]
  if {[info exists gate_depth($name)]} {
    return $gate_depth($name)
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set depth [expr {1 + [net_gates [[$inst findITerm CLK] getNet]]}]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set depth [net_gates [[$inst findITerm A] getNet]]
    }
  }
  set gate_depth($name) $depth
  return $depth
}

proc gates_of {pin} {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set term [$inst findITerm [get_property [get_property $pin liberty_port] name]]
  net_gates [$term getNet]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "Late arrival of the rising edge, ps, parasitics $::env(PARASITICS)."
set failures {}
foreach clock {clk reg_clk} {
  set untreed [untreed_pins $clock]
  if {$untreed} {
    lappend failures "clock $clock has no tree: $untreed clock pins on the net of its port"
  }
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set macros [lsearch -all -inline -exact -index 1 $macro_pins $clock]
  if {[llength $flops] == 0} {
    lappend failures "clock $clock reaches no flip-flop"
    continue
  }
  puts $report ""
  puts $report "clock $clock, $untreed pins untreed"
  puts $report [format "%-8s %7s %8s %8s %8s %8s" corner sinks min mean max skew]
  set means {}
  foreach corner [dict keys $corners] {
    set values [lmap pin $flops { arrival $pin $clock $corner }]
    lassign [statistics $values] least mean most
    dict set means $corner $mean
    puts $report [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f" $corner [llength $values] $least $mean $most [expr {$most - $least}]]
  }
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend gate_pins $pin
    }
  }
  set groups [dict create ungated {} "behind one gate" {} "behind two gates" {}]
  foreach pin $flops {
    set depth [gates_of $pin]
    set key [lindex {ungated "behind one gate" "behind two gates"} [expr {min($depth, 2)}]]
    dict lappend groups $key $pin
  }
  dict set groups "gate clock pins" $gate_pins
  puts $report ""
  puts $report "clock $clock by branch, [llength $gate_pins] clock gates"
  puts $report [format "%-18s %-8s %7s %8s %8s %8s %8s" branch corner pins min mean max skew]
  dict for {key pins} $groups {
    if {[llength $pins] == 0} continue
    foreach corner [dict keys $corners] {
      lassign [statistics [lmap pin $pins { arrival $pin $clock $corner }]] least mean most
      puts $report [format "%-18s %-8s %7d %8.1f %8.1f %8.1f %8.1f" $key $corner [llength $pins] $least $mean $most [expr {$most - $least}]]
    }
  }
  if {[llength $macros]} {
    puts $report ""
    puts $report "macro clock pins of $clock against the flops' mean"
    puts $report [format "%-56s %8s %8s" pin {*}[dict keys $corners]]
    foreach entry $macros {
      set pin [lindex $entry 0]
      set offsets [lmap corner [dict keys $corners] { expr {[arrival $pin $clock $corner] - [dict get $means $corner]} }]
      puts $report [format "%-56s %8.1f %8.1f" [get_full_name $pin] {*}$offsets]
    }
  }
}
close $report

if {[llength $failures]} {
  error [join $failures "\n"]
}
puts "clock report: PASS ($::env(REPORT))"
