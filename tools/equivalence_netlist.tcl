# The scan outputs exist only in the layout, so they come off this copy as off the reference.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach index {0 1 2 3 4 5 6 7} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$index\]"
  }
  odb::dbBTerm_destroy $port
}
write_verilog $::env(OUTPUT)
