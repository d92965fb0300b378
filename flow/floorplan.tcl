source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_layouts
read_libraries
read_verilog $::env(NETLIST)
link_design $top
set_dont_use $dont_use
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc units {value} {
  global dbu
  expr {round($value * $dbu)}
}

# OUTLINE
# The outline was computed at RTL freeze from the first synthesis, so that the core held its cells
# and macros at 53% utilization, counted without the keep-out at its south-east corner, which the
# top level fills with its process and voltage monitor. It is kept since: 620 rows of the die,
# 251.1 x 167.4 um, 1.5:1. The core sits 2.16 um inside it, one macro grid step, so that the rails
# end short of the die edge and only the M7 straps become supply pins.
set die_rows 620
set aspect 1.5
set keepout 15.0
set margin 2.16

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}

# An even row count of the die makes its width a whole number of sites (7.5 a row), so the die's
# aspect is exact.
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$aspect * $die_height}]
set width [expr {$die_width - 2.0 * $margin}]
set height [expr {$die_height - 2.0 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $report_dir/outline.rpt w]
puts $outline [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $outline [format "die %.3f x %.3f um, core %.3f x %.3f um, keep-out %.0f x %.0f um" $die_width $die_height $width $height $keepout $keepout]
puts $outline [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]]
close $outline

# MACRO GRID
# Macro origins sit on multiples of 2.16 um in y (rows of 0.27 and M4 tracks of 0.048, so that the
# macros' M4 pins are on track) and of 0.432 um in x (sites of 0.054 and M5 tracks of 0.048).
set grid_x 0.432
set grid_y 2.16

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc find_macros {pattern master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "$pattern on $master: found [llength $found] macros, expected $count"
  }
  return $found
}

# The strip or bank number is the first index in the instance name.
proc macro_index {inst} {
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
  return $index
}

proc by_index {insts} {
  set table {}
  foreach inst $insts {
    dict set table [macro_index $inst] $inst
  }
  return $table
}

# Positions below count from the core's lower left corner.
proc place {inst x y orientation} {
  global margin
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set particle [by_index [find_macros *particle_ram* fakeregfile_64x64 4]]
set ghost [by_index [find_macros *ghost_ram* fakeregfile_64x64 4]]
set pair [by_index [find_macros *pair_ram* fakeregfile_128x64 4]]
set record [by_index [find_macros *u_records* fakeram_256x64 2]]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc signal_pins {name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

lassign [master_size fakeregfile_64x64] bank_width bank_height
lassign [master_size fakeregfile_128x64] pair_width pair_height
lassign [master_size fakeram_256x64] record_width record_height

# CHANNELS
# Every signal pin on a macro edge that faces a channel needs one vertical track there, on M3 or M5
# (mean pitch), and only half of those tracks are left free by the channel's own logic and the
# straps. For two facing two-ports of 208 pins that gives 17.7 um. No channel is narrower than the
# shortest row piece that still gets taps (14 um).
set vertical_pitch [expr {([microns [[$tech findLayer M3] getPitch]] + [microns [[$tech findLayer M5] getPitch]]) / 2.0}]
set track_use 0.5
set vertical_layers 2
set least_row 14.0

proc channel_width {pins_per_edge edges} {
  global vertical_pitch track_use vertical_layers least_row grid_x
  set width [expr {$edges * $pins_per_edge * $vertical_pitch / $vertical_layers / $track_use}]
  expr {ceil(max($width, $least_row) / $grid_x) * $grid_x}
}

set lane_channel [channel_width [signal_pins fakeregfile_64x64] 2]
set record_channel [channel_width [signal_pins fakeram_256x64] 2]
set band_gap [expr {ceil($least_row / $grid_x) * $grid_x}]
set macro_gap $grid_y

# LANE CHANNEL COLUMNS
# Particle and ghost memories of strips 0 and 1 stand west of the channel, going north, and those of
# strips 2 and 3 east of it, going south, so strip 1 faces strip 2 at the top and every crossbar
# neighbour is adjacent. The ghost banks take the inner places. The LEF has all pins on the west edge:
# MY turns the west column's pins east into the channel, R0 leaves the east column's facing west.
set west_column [snap [expr {$width / 2.0 - $lane_channel / 2.0 - $bank_width}] $grid_x]
set east_column [snap_up [expr {$west_column + $bank_width + $lane_channel}] $grid_x]
# The columns are centred in height, so the lanes sit in the middle of the die.
set column_height [expr {4 * $bank_height + 3 * $macro_gap}]
set column_bottom [snap [expr {($height - $column_height) / 2.0}] $grid_y]
set column_order {
  west {{particle 0} {ghost 0} {ghost 1} {particle 1}}
  east {{particle 3} {ghost 3} {ghost 2} {particle 2}}
}
foreach side {west east} {
  set x [expr {$side eq "west" ? $west_column : $east_column}]
  set orientation [expr {$side eq "west" ? "MY" : "R0"}]
  set y $column_bottom
  foreach entry [dict get $column_order $side] {
    lassign $entry kind strip
    set inst [dict get [set $kind] $strip]
    place $inst $x $y $orientation
    dict set strip_span $strip $kind [list $y [expr {$y + $bank_height}]]
    set y [snap_up [expr {$y + $bank_height + $macro_gap}] $grid_y]
  }
}

# RECORD STORE
# The two record macros stand in the north-west corner facing each other across their own channel,
# which carries the shared address and write data next to the input stage.
set record_y [snap_down [expr {$height - $record_height}] $grid_y]
place [dict get $record 0] 0.0 $record_y MY
set record_east [snap_up [expr {$record_width + $record_channel}] $grid_x]
place [dict get $record 1] $record_east $record_y R0
set record_east [expr {$record_east + $record_width}]

# PAIR MEMORIES
# Each strip's pair memory faces outward, to its distance and sort logic in the outer band, level
# with its own strip but clear of the record store.
set west_pair [snap_down [expr {$west_column - $band_gap - $pair_width}] $grid_x]
set east_pair [snap_up [expr {$east_column + $bank_width + $band_gap}] $grid_x]
foreach strip {0 1 2 3} {
  set span [dict get $strip_span $strip]
  set middle [expr {([lindex [dict get $span particle] 0] + [lindex [dict get $span particle] 1] + [lindex [dict get $span ghost] 0] + [lindex [dict get $span ghost] 1]) / 4.0}]
  set y [snap [expr {$middle - $pair_height / 2.0}] $grid_y]
  set y [expr {max(0.0, min($y, $height - $pair_height))}]
  if {$strip < 2} {
    set x $west_pair
    set orientation R0
    if {$x < $record_east + $least_row && $y + $pair_height > $record_y - $macro_gap} {
      set y [snap_down [expr {$record_y - $macro_gap - $pair_height}] $grid_y]
    }
  } else {
    set x $east_pair
    set orientation MY
  }
  place [dict get $pair $strip] $x $y $orientation
}

# The two pair memories of one band must not meet.
foreach {lower upper} {0 1 3 2} {
  set low [dict get $pair $lower]
  set high [dict get $pair $upper]
  set low_top [expr {[microns [[$low getBBox] yMax]] - $margin}]
  set high_bottom [expr {[microns [[$high getBBox] yMin]] - $margin}]
  if {$high_bottom < $low_top + $macro_gap} {
    set y [snap_down [expr {$high_bottom - $macro_gap - $pair_height}] $grid_y]
    place $low [expr {[microns [[$low getBBox] xMin]] - $margin}] $y [$low getOrient]
  }
}

# KEEP-OUT
# The chip places its process and voltage monitor in the 15 x 15 um square at the die's south-east
# corner and wires it from the south and east die edges, so the square holds nothing of the block
# on any layer. A guard band of 0.09 um along its west and north sides, more than the widest
# spacing rule of M1 to M7 (0.072 um), keeps the block's shapes clear of what the chip draws in the
# square. The band ends 0.03 um below the row boundary at 15.12 um, so that the rails on that
# boundary keep their spacing to it and run on to the core's east edge. Over the square and its
# band the floorplan sets a routing obstruction on each of M1 to M7 and a placement blockage, and
# it shortens the rows that reach into it, so that no tap or endcap lands there. The power grid
# generator cuts its rails and straps short of the obstructions by their spacing rule. The outline
# above was computed at RTL freeze with the whole square deducted from the core, and is kept.
set keepout_guard 0.09
set keepout_box [list [expr {$die_width - $keepout}] 0.0 $die_width $keepout]
set guard_box [list [expr {$die_width - $keepout - $keepout_guard}] 0.0 $die_width [expr {$keepout + $keepout_guard}]]
lassign $guard_box guard_left guard_bottom guard_right guard_top
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[lmap value $guard_box {units $value}]
}
set core_right [expr {$margin + $width}]
set blockage [odb::dbBlockage_create $block [units $guard_left] [units $margin] [units $core_right] [units $guard_top]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $guard_top - 1e-6 || [microns [$box xMax]] <= $guard_left} continue
  lassign [$row getOrigin] x y
  set row_site [$row getSite]
  set sites [expr {int(floor(([units $guard_left] - $x) / double([$row_site getWidth])))}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orientation HORIZONTAL $sites [$row_site getWidth]
}
set blocked_core [expr {($core_right - $guard_left) * ($guard_top - $margin)}]

# MACRO CHECK
# Macros must lie inside the core, on the macro grid, in R0 or MY, and apart from each other and
# from the keep-out.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {[microns [$box xMin]] - $margin}]
  set y [expr {[microns [$box yMin]] - $margin}]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    error "$name is in [$inst getOrient], not R0 or MY"
  }
  if {abs($x / $grid_x - round($x / $grid_x)) > 1e-6 || abs($y / $grid_y - round($y / $grid_y)) > 1e-6} {
    error "$name at ($x, $y) is off the macro grid"
  }
  if {$x < -1e-6 || $y < -1e-6 || [microns [$box xMax]] > $margin + $width + 1e-6 || [microns [$box yMax]] > $margin + $height + 1e-6} {
    error "$name lies outside the core"
  }
  foreach other [concat $placed [list $guard_box]] {
    lassign $other left bottom right top
    if {[microns [$box xMin]] < $right && [microns [$box xMax]] > $left && [microns [$box yMin]] < $top && [microns [$box yMax]] > $bottom} {
      error "$name overlaps another macro or the keep-out"
    }
  }
  lappend placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  $inst setPlacementStatus LOCKED
}

# TAPS
# Rows stop 3 um above and below each macro, past the 2 um halo of the macro grid, so that the
# rails next to a macro still meet the core's M5 straps.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 2 -halo_width_y 3

# POWER GRID
source [file join [file dirname [info script]] power_grid.tcl]

# PINS
# Every signal pin stands where the pin order flow/pins.csv puts it, placed and fixed by place_pin;
# no pin placer runs. A pin is the layer's least width wide and as deep as the layer's least area
# needs, on a track of its layer, touching its die edge. On the north edge a slot over one of the
# core's M5 supply straps, found here from the grid just built, moves one pitch on, so that the
# pin's own track runs down into the core. The script stops on a port that the order leaves out or
# names twice, on a pin off its layer's tracks, in the keep-out, or beside a macro that stands at
# that edge of the core.
set plan_path [file join [file dirname [info script]] pins.csv]

proc expand_slots {words} {
  set names {}
  foreach word $words {
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

# Spans of the core's M5 supply straps along the north edge, widened by one M5 track on each side.
set m5 [$tech findLayer M5]
set m5_pitch [microns [$m5 getPitch]]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      if {[microns [$box yMax]] < $margin + $height - 1.0} continue
      lappend strap_spans [list [expr {[microns [$box xMin]] - $m5_pitch}] [expr {[microns [$box xMax]] + $m5_pitch}]]
    }
  }
}
proc over_strap {x} {
  global strap_spans
  foreach span $strap_spans {
    if {$x >= [lindex $span 0] - 1e-6 && $x <= [lindex $span 1] + 1e-6} {
      return 1
    }
  }
  return 0
}

# Macros whose edge lies within the core margin of a die edge: no pin may stand beside them.
proc flush_spans {edge} {
  global margin die_width die_height
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
    switch $edge {
      west { if {$left <= 2.0 * $margin} { lappend spans [list [expr {$bottom - $margin}] [expr {$top + $margin}]] } }
      east { if {$right >= $die_width - 2.0 * $margin} { lappend spans [list [expr {$bottom - $margin}] [expr {$top + $margin}]] } }
      north { if {$top >= $die_height - 2.0 * $margin} { lappend spans [list [expr {$left - $margin}] [expr {$right + $margin}]] } }
    }
  }
  return $spans
}

set placed_pins {}
set plan [open $plan_path]
set header 1
while {[gets $plan line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {$header} {
    if {$line ne "edge,layer,first_um,pitch_um,slots"} {
      error "$plan_path: header '$line'"
    }
    set header 0
    continue
  }
  lassign [split $line ,] edge layer_name first pitch slots
  if {$edge ni {west east north}} {
    error "$plan_path: edge '$edge' in '$line'"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$plan_path: layer '$layer_name' in '$line'"
  }
  set pin_width [microns [$layer getWidth]]
  set pin_depth [expr {2.0 * ceil([$layer getArea] / double($dbu * $dbu) / $pin_width / 2.0 * $dbu) / $dbu}]
  # The layer's tracks across the edge: y tracks of M4 for west and east, x tracks of M5 for north.
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
  set track_origin [microns [lindex $tracks 0]]
  set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set spans [flush_spans $edge]
  set along $first
  foreach name [expand_slots [split $slots " "]] {
    while {$edge eq "north" && [over_strap $along]} {
      set along [expr {$along + $pitch}]
    }
    set track [expr {($along - $track_origin) / $track_pitch}]
    if {abs($track - round($track)) > 1e-6} {
      error "$name at $along um is off the $layer_name tracks"
    }
    foreach span $spans {
      if {$along > [lindex $span 0] && $along < [lindex $span 1]} {
        error "$name at $along um stands beside a macro at the $edge edge"
      }
    }
    if {$name ne "-"} {
      if {[$block findBTerm $name] eq "NULL"} {
        error "$plan_path names $name, which is no port"
      }
      if {[dict exists $placed_pins $name]} {
        error "$plan_path names $name twice"
      }
      switch $edge {
        west { set location [list [expr {$pin_depth / 2.0}] $along]; set size [list $pin_depth $pin_width] }
        east { set location [list [expr {$die_width - $pin_depth / 2.0}] $along]; set size [list $pin_depth $pin_width] }
        north { set location [list $along [expr {$die_height - $pin_depth / 2.0}]]; set size [list $pin_width $pin_depth] }
      }
      lassign $location x y
      if {$x > [lindex $guard_box 0] && $y < [lindex $guard_box 3]} {
        error "$name at ($x, $y) lies in the keep-out"
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
      dict set placed_pins $name [list $edge $along]
    }
    set along [expr {$along + $pitch}]
  }
}
close $plan
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed_pins [$bterm getName]]} {
    error "$plan_path leaves out port [$bterm getName]"
  }
}
set outline [open $report_dir/outline.rpt a]
puts $outline [format "keep-out square x %.2f to %.2f um, y %.2f to %.2f um; with its %.2f um guard band it blocks %.1f um2 of the core" [lindex $keepout_box 0] [lindex $keepout_box 2] [lindex $keepout_box 1] [lindex $keepout_box 3] $keepout_guard $blocked_core]
puts $outline "[dict size $placed_pins] signal pins placed from $plan_path"
close $outline

check_supplies 1

save_stage 2_floorplan
