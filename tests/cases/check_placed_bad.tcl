# Deliberately damaged copy of the placed cluster for the placed-design check: one
# table macro moved onto another, and one cell's supply pin taken off its net.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
foreach inst [lrange $macros 1 end] {
  if {[$inst getOrient] eq [$moved getOrient]} {
    set target $inst
  }
}
set location [$target getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $location 0] [expr {[lindex $location 1] + 100000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
write_db $::env(BAD_ODB)
