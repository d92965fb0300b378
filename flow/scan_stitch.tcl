source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
read_constraints $::env(SDC_FUNC)
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin through buffers,
# inverters and clock gates.
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS
# The reset and crossing synchronizers stay off the chains, so that shifting never puts a value
# into a synchronizer's first stage and the crossing structure is the same in every mode.
set flops {}
set domain_of_net {}
set excluded [open $report_dir/scan_excluded.rpt w]
foreach inst [$block getInsts] {
  if {[is_synchronizer $inst] && [$inst findITerm CLK] ne "NULL"} {
    puts $excluded "[$inst getName] [[$inst getMaster] getName]"
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_of_net $clock_net]} {
    dict set domain_of_net $clock_net [clock_port $clock_net]
  }
  set domain [dict get $domain_of_net $clock_net]
  if {$domain ni {clk reg_clk}} {
    error "[$inst getName]: clock comes from '$domain', not from clk or reg_clk"
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $domain $x $y]
}
close $excluded
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops"
}

# CHAINS
# Flops are cut into eight bands of equal count from south to north; the chain of the n-th band
# starts at the n-th scan_in from the south. Within a band the chain runs west to east in columns,
# up one column and down the next. Flops of reg_clk go in one piece into the clk order where their
# middle falls, so a chain changes clock at most twice.
set column_width [expr {5.0 * [$block getDbUnitsPerMicron]}]
set by_height [lsort -real -index 3 $flops]
set total [llength $by_height]

set inputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set box [$bterm getBBox]
  lappend inputs [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set inputs [lsort -real -index 1 $inputs]

proc snake {members width} {
  set keyed {}
  foreach member $members {
    lassign $member inst domain x y
    set column [expr {int($x / $width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $member]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

set chains {}
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $total / $chain_count}]
  set last [expr {($band + 1) * $total / $chain_count - 1}]
  set members [lrange $by_height $first $last]
  set core_members [snake [lsearch -all -inline -exact -index 1 $members clk] $column_width]
  set port_members [snake [lsearch -all -inline -exact -index 1 $members reg_clk] $column_width]
  set order $core_members
  if {[llength $port_members]} {
    set middle_x [expr {[tcl::mathop::+ {*}[lmap member $port_members { lindex $member 2 }]] / double([llength $port_members])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap member $port_members { lindex $member 3 }]] / double([llength $port_members])}]
    set best 1
    set best_distance Inf
    for {set at 1} {$at < [llength $core_members]} {incr at} {
      lassign [lindex $core_members $at] inst domain x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$distance < $best_distance} {
        set best $at
        set best_distance $distance
      }
    }
    set order [concat [lrange $core_members 0 [expr {$best - 1}]] $port_members [lrange $core_members $best end]]
  }
  dict set chains [lindex $inputs $band 0] $order
}

# STITCH
# Each flop's SI takes the output of the one before it (QN, so the chain inverts at every flop)
# and its SE takes scan_en. A DLLx1 clocked by the launching flop's clock holds the data for half a
# cycle wherever the chain passes from one clock to the other.
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup [$db findMaster $lockup_master]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_unread {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set summary [open $report_dir/scan_chains.rpt w]
set lockups 0
foreach index [lsort -integer [dict keys $chains]] {
  set input [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$input getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous_net
  }
  set previous_domain clk
  set previous_clock ""
  set previous_inst ""
  set count 0
  set chain_lockups 0
  foreach member [dict get $chains $index] {
    lassign $member inst domain x y
    if {$previous_inst ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_enable
    set previous_net [output_net $inst QN]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    incr count
  }
  if {$previous_domain ne "clk"} {
    error "chain $index ends in $previous_domain"
  }

  # The RTL ties scan_out low; the tie and its buffers go once nothing else reads them.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous_net
  remove_unread $tie_net
  puts $summary "chain $index: $count flops, $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
close $summary
puts "stitched [llength $flops] flops into $chain_count chains with $lockups lockup latches"
global_connect

# CHECKS
check_constraints 5_stitch

save_stage 5_stitch
write_verilog $build_dir/5_stitch.v
