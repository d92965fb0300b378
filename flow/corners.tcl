# CORNERS
# Setup is repaired at the slow corner and hold at both, so both libraries are loaded together.
# The macros have a typical view alone, which serves both corners.
set corners {slow SS fast FF}

proc corner_libraries {tag} {
  global lib_dir macro_masters
  set files [list \
    $lib_dir/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc open_corner_stage {database} {
  global platform_dir dont_use corners
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach file [corner_libraries $tag] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
}

# MODES
# Both modes are timed at both corners, so that hold is repaired in shift mode too. The shift
# constraints hold scan_en at 1, and the timer passes no edge through a clock gate whose test enable
# is held at 1, which would leave the scan paths of every gated flop untimed. Here the constant is
# put on the scan flops' SE pins instead, so the gates pass the clock and only the scan paths of
# the flops are timed, as in shift.
proc read_modes {} {
  global corners
  set_mode func
  read_constraints $::env(SDC_FUNC)
  set_mode shift
  set scenes [lmap scene [get_scenes] { get_name $scene }]
  dict for {corner tag} $corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [corner_libraries $tag]
    }
  }
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend enables [$inst getName]/SE
    }
  }
  set_case_analysis 1 [get_pins $enables]
  set_mode func
}

proc report_scenes {file} {
  set channel [open $file w]
  puts $channel [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $channel [format "%-12s %10.1f %12.1f %10.1f %12.1f" $name [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $channel
}

# CHECKS
# Once the port budgets follow the tree, an input that drives nothing (the reserved bits of
# reg_wdata and rho_data) is listed as an unconstrained endpoint. Those are left out, and any other
# finding of check_setup stops the run.
proc check_tree_constraints {name} {
  global report_dir
  set unread {}
  foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unread [get_full_name $port]
    }
  }
  set report $report_dir/$name.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set findings {}
  set heading ""
  foreach line $lines {
    if {[string match Warning:* $line]} {
      set heading $line
    } elseif {[string trim $line] ne "" && !([string match *unconstrained* $heading] && [string trim $line] in $unread)} {
      lappend findings "$heading [string trim $line]"
    }
  }
  if {[llength $findings]} {
    error "check_setup: [lindex $findings 0] and [expr {[llength $findings] - 1}] more (see $report)"
  }
}
