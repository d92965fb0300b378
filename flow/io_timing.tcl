# I/O TIMING
# Worst setup and hold slack of each interface group, into the block from its input pins and out of
# it to its output pins, at both corners in functional mode, on the routed database with the
# extracted parasitics. A report only: sign-off judges these paths with the rest.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corner_stage $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(SPEF)
}

set groups {
  candidates {cand_tvalid cand_tlast cand_tdata[*]} {cand_tready}
  densities {rho_valid rho_data[*]} {rho_ready}
  survivors {out_tready} {out_tvalid out_tlast out_tdata[*]}
  register_port {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
}

proc worst {direction ports delay scene} {
  set scratch [file join $::env(OUT_DIR) io_timing.scratch]
  report_checks -path_delay $delay -$direction [get_ports $ports] -scenes $scene -digits 1 > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  if {![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no path $direction $ports at $scene ($delay)"
  }
  return $slack
}

set channel [open $::env(REPORT) w]
puts $channel "# flow/io_timing.tcl on $::env(INPUT_DB): worst slack in ps, functional mode"
puts $channel [format "%-14s %-4s %10s %10s %10s %10s" group way setup_SS hold_SS setup_FF hold_FF]
foreach {group inputs outputs} $groups {
  foreach {way direction ports} [list in from $inputs out to $outputs] {
    set row [list]
    foreach scene {slow fast} {
      lappend row [worst $direction $ports max $scene] [worst $direction $ports min $scene]
    }
    puts $channel [format "%-14s %-4s %10s %10s %10s %10s" $group $way {*}$row]
  }
}
close $channel
