# Output pins of kit cells and macros
set ::cell_outputs {X Y Q Q_N L_HI L_LO GCLK A_DOUT}

proc identifier {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# One connection, as a list of bits from the most significant
proc expression_bits {text widths} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expression_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $text -> size value]} {
    set value [string map {_ {}} $value]
    return [lmap digit [split [format %*s $size $value] {}] {expr {$digit eq " " ? "const:0" : "const:$digit"}}]
  }
  if {[regexp {^(\d+)'[dDhH]} $text]} {
    error "constant $text is not taken bit by bit"
  }
  if {[string index $text 0] ne "\\" && [regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  set name [identifier $text]
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    return [expression_bits "$name\[$high:$low\]" {}]
  }
  return [list $name]
}

proc declared_bits {range names} {
  set bits {}
  foreach name $names {
    set name [identifier $name]
    if {$range eq ""} {
      lappend bits $name
    } else {
      lappend bits {*}[expression_bits "$name$range" {}]
    }
  }
  return $bits
}

# Each module goes into ::modules as a dict of ports (bit to direction), instances (name
# to cell and pins) and drivers (bit to kind, instance and pin).
proc read_netlists {files} {
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    regsub -all {\mendmodule\M} $text "\x01" text
    foreach chunk [split $text "\x01"] {
      if {[regexp {\mmodule\s+(\S+)\s*(\([^;]*\))?\s*;(.*)$} $chunk -> name header body]} {
        set ::modules($name) [parse_module $body]
      }
    }
  }
}

proc parse_module {body} {
  set ports {}
  set widths {}
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.*)$} $statement -> kind range names]} {
      if {$range ne ""} {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        foreach name [split $names ,] {
          dict set widths [identifier $name] [list $high $low]
        }
      }
      if {$kind ne "wire"} {
        foreach bit [declared_bits $range [split $names ,]] {
          dict set ports $bit $kind
        }
      }
    } elseif {$statement ne ""} {
      lappend statements $statement
    }
  }

  set instances {}
  set drivers {}
  foreach statement $statements {
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach target [expression_bits $left $widths] source [expression_bits $right $widths] {
        dict set drivers $target [list assign $source {}]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
      continue
    }
    set name [identifier $name]
    set pins {}
    foreach {whole pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
      dict set pins $pin [expression_bits $value $widths]
    }
    dict set instances $name [list $cell $pins]
  }
  return [dict create ports $ports instances $instances drivers $drivers]
}

# Drivers are found once every module is read, since an instance's outputs depend on
# the ports of the module it instantiates.
proc index_drivers {} {
  foreach name [array names ::modules] {
    set module $::modules($name)
    set drivers [dict get $module drivers]
    dict for {instance entry} [dict get $module instances] {
      lassign $entry cell pins
      dict for {pin bits} $pins {
        if {[info exists ::modules($cell)]} {
          set port_bits [expression_bits $pin [module_widths $cell]]
          foreach port_bit $port_bits bit $bits {
            if {$bit ne "" && [dict exists [dict get $::modules($cell) ports] $port_bit]
                && [dict get [dict get $::modules($cell) ports] $port_bit] eq "output"} {
              dict set drivers $bit [list instance $instance $port_bit]
            }
          }
        } elseif {$pin in $::cell_outputs} {
          foreach bit $bits {
            dict set drivers $bit [list instance $instance $pin]
          }
        }
      }
    }
    dict set ::modules($name) drivers $drivers
  }
}

# Widths of a module's vector ports, from its port bits
proc module_widths {name} {
  set widths {}
  dict for {bit direction} [dict get $::modules($name) ports] {
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> base index]} {
      if {[dict exists $widths $base]} {
        lassign [dict get $widths $base] high low
        dict set widths $base [list [expr {max($high, $index)}] [expr {min($low, $index)}]]
      } else {
        dict set widths $base [list $index $index]
      }
    }
  }
  return $widths
}

# Bit of an instance's pin, as seen in the enclosing module
proc pin_bit {module instance pin} {
  lassign [dict get $::modules($module) instances $instance] cell pins
  if {[info exists ::modules($cell)] && [regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
    lassign [dict get [module_widths $cell] $base] high low
    set bits [dict get $pins $base]
    return [lindex $bits [expr {$high - $index}]]
  }
  return [lindex [dict get $pins $pin] 0]
}

proc is_scan_cell {module instance} {
  lassign [dict get $::modules($module) instances $instance] cell pins
  return [expr {![info exists ::modules($cell)] && [dict exists $pins SCD]}]
}
