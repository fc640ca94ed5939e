# Statements are split at semicolons, which no escaped name in these netlists holds.
proc read_statements {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text ";"]
}

proc write_statements {file statements} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts -nonewline $channel [join $statements ";"]
  close $channel
}

proc instance_name {statement} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell name]
      && $cell ni {module input output inout wire assign}} {
    return [string trimleft $name \\]
  }
  return {}
}

# Runs BODY in the caller with the variable statement set to the one instance named NAME,
# and stores what BODY leaves in it. Exactly one instance must match.
proc edit_instance {statements_name name body} {
  upvar $statements_name statements
  set found {}
  for {set index 0} {$index < [llength $statements]} {incr index} {
    if {[instance_name [lindex $statements $index]] eq $name} {
      lappend found $index
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $name"
  }
  set index [lindex $found 0]
  set before [lindex $statements $index]
  uplevel 1 [list set statement $before]
  uplevel 1 $body
  set statement [uplevel 1 {set statement}]
  if {$statement eq $before} {
    error "edit left $name unchanged"
  }
  lset statements $index $statement
  puts "edited $name:\n  [string trim [regsub -all {\s+} $statement { }]]"
}

proc tie_pin {statement pin value} {
  if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($value\)" statement]} {
    error "no pin $pin in [string range [string trim $statement] 0 80]"
  }
  return $statement
}

proc find_instances {statements pattern} {
  set names {}
  foreach statement $statements {
    set name [instance_name $statement]
    if {$name ne {} && [string match $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}
