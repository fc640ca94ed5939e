read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# One line for each target: its figure, its limit and the verdict.
proc target {name figure limit ok} {
  puts "target: $name $figure, limit $limit: [expr {$ok ? {PASS} : {FAIL}}]"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    exit 1
  }
}

proc is_cluster {inst} {
  return [expr {[[$inst getMaster] getName] eq "rxe_cluster"}]
}
