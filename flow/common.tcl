# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
# Flops of the reset and crossing synchronizers, which stay off the scan chains.
set synchronizer_patterns {*u_sync* u_core_reset.* u_reg_reset.*}
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
# Repair keeps to the cells that synthesis may use, and leaves the clock gates as instantiated.
set dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# RUN
set top onega_cs
set build_dir $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_libraries {} {
  global lib_dir macro_masters
  read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc read_layouts {} {
  global lef_dir macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# Every stage after the first starts from the database of the one before.
proc open_stage {database} {
  global platform_dir dont_use
  read_libraries
  read_db $database
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
}

proc is_synchronizer {inst} {
  global synchronizer_patterns
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# CONSTRAINTS
# Every pattern of an SDC query must match something, or the run stops, so that no line of the SDC
# is silently dropped. A query with -quiet may come up empty.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter -hsc}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::strict_QUERY {*}$options $pattern]] == 0} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      ::strict_QUERY {*}$args
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    error "$sdc: $message"
  }
}

# Endpoints without a clock or a constraint stop the run.
proc check_constraints {name} {
  global report_dir
  set report $report_dir/$name.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning:.*} $text line]} {
    error "check_setup: $line (see $report)"
  }
}

# SUPPLY
# Every cell's supply pins must be on VDD or VSS, and both grids must be connected.
proc check_supplies {floorplanning} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
