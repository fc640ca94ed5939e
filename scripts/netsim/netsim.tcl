proc options {arguments defaults} {
  set options $defaults
  foreach {key value} $arguments {
    set key [string trimleft $key -]
    if {[dict exists $options $key] && $key in {netlists models}} {
      dict lappend options $key $value
    } else {
      dict set options $key $value
    }
  }
  return $options
}

proc kit_root {} {
  if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set"
  }
  return [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
}

# The kit's cell models, and a model of each SRAM macro that the netlists instantiate and
# no model of the run defines.
proc kit_models {sources own_models} {
  set kit [kit_root]
  set files [list [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v] \
    [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]]
  set defined {}
  foreach model $own_models {
    set channel [open $model]
    foreach {whole name} [regexp -all -inline {\mmodule\s+(\w+)} [read $channel]] {
      lappend defined $name
    }
    close $channel
  }
  set macros {}
  foreach source $sources {
    set channel [open $source]
    foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]] {
      if {$name ni $defined && $name ni $macros} {
        lappend macros $name
      }
    }
    close $channel
  }
  foreach name [lsort $macros] {
    lappend files [file join $kit sg13g2_sram verilog $name.v]
  }
  if {$macros ne {}} {
    lappend files [file join $kit sg13g2_sram verilog RM_IHPSG13_1P_core_behavioral_bm_bist.v]
  }
  foreach file $files {
    if {![file exists $file]} {
      error "missing model $file"
    }
  }
  return $files
}

# Bench defines of a level. The context width is read from the level's ports in its
# netlist, since it differs between releases.
proc level_defines {top netlists} {
  set port [expr {$top eq "rxe_top" ? "s0_axis_tuser" : "disp_context"}]
  set width {}
  foreach netlist $netlists {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module $top" $text]
    if {$start >= 0 && [regexp -start $start [format {input\s*\[(\d+):0\]\s*%s\s*;} $port] $text -> high]} {
      set width [expr {$high + 1}]
      break
    }
  }
  if {$width eq {}} {
    error "no port $port of $top in $netlists"
  }
  set defines [list FUNCTIONAL CONTEXT_BITS=$width]
  if {$top eq "rxe_top"} {
    lappend defines RXE_TOP
  }
  return $defines
}

# Writes the file list, where +incdir+ entries name include folders, and runs the bench. Returns the exit status and the log's text.
proc run_bench {hook work bench files defines plusargs} {
  file mkdir $work
  foreach file $files {
    if {![string match +* $file] && ![file exists $file]} {
      error "missing file $file"
    }
  }
  set list [file join $work files.f]
  set channel [open $list w]
  foreach define $defines {
    puts $channel "+define+$define"
  }
  foreach file $files {
    if {[regexp {^\+incdir\+(.*)$} $file -> folder]} {
      puts $channel +incdir+[file normalize $folder]
    } else {
      puts $channel [file normalize $file]
    }
  }
  close $channel

  set status 0
  if {[catch {exec {*}$hook $work $bench $list {*}$plusargs} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status 1
      puts "run failed: $message"
    }
  }
  set log [file join $work sim.log]
  set text ""
  if {[file exists $log]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
  }
  return [list $status $text]
}

proc closing {check level summary ok} {
  puts "$check $level: $summary, [expr {$ok ? "PASS" : "FAIL"}]"
  exit [expr {$ok ? 0 : 1}]
}
