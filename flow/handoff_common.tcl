source [file join [file dirname [info script]] common.tcl]

set revision $::env(REVISION)
set out_dir $::env(OUT_DIR)

# The tool's stamp on the first line of a written file gives way to lines that name the revision
# and the make target, so that a view carries no version or path of this machine.
proc stamp_view {file comments} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*generated-by:*" [lindex [split $text \n] 0]]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
  }
  set channel [open $file w]
  puts -nonewline $channel "[join $comments \n]\n$text"
  close $channel
}
