source [file join [file dirname [info script]] netlist_edit.tcl]
if {[llength $argv] != 5} {
  error "usage: block_copy.tcl TOP BAD_TOP BLOCK BAD_BLOCK INSTANCE"
}
lassign $argv top bad_top block bad_block instance

# A copy of the block under a name of its own takes the place of one instance, so that an
# edit of the copy reaches that instance alone.
set channel [open $block]
set text [read $channel]
close $channel
if {![regexp {\mmodule\s+(\S+)} $text -> name] || [regexp -all {\mmodule\M} $text] != 1} {
  error "$block must hold exactly one module"
}
regsub "\\mmodule\\s+$name\\M" $text "module ${name}_copy" text
file mkdir [file dirname $bad_block]
set channel [open $bad_block w]
puts -nonewline $channel $text
close $channel

set statements [read_statements $top]
edit_instance statements $instance {
  regsub "^(\\s*)$name\\M" $statement "\\1${name}_copy" statement
}
write_statements $bad_top $statements
