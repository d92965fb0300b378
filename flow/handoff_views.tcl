source [file join [file dirname [info script]] handoff_common.tcl]

read_libraries
read_db $::env(INPUT_DB)

# ABSTRACT
# Shapes are kept as drawn within 20 um of the die edge, a band that takes in the pins and the
# whole keep-out square at the south-east corner (15 um from the south and east edges). Farther
# in, every layer in use is closed. The floorplan's routing obstructions over the square kept the
# block's own wires out of it; written into the abstract they would close the square to the chip,
# which places the monitor there and reaches it on every layer, so they are taken off this
# session's copy of the database first (the block's layout is not written again here).
set block [ord::get_db_block]
set obstructions [$block getObstructions]
set die [$block getDieArea]
foreach obstruction $obstructions {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} {
    error "abstract: an obstruction on [[$box getTechLayer] getName] lies away from the keep-out corner"
  }
  odb::dbObstruction_destroy $obstruction
}
puts "abstract: [llength $obstructions] routing obstructions over the keep-out left out of the abstract"
set lef $out_dir/$top.lef
write_abstract_lef -edge_detail 20 $lef
stamp_view $lef [list "# $revision revision: make handoff, flow/handoff_views.tcl (write_abstract_lef)"]

# PARASITICS
# The kit has one set of RC rules, so one extraction serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
