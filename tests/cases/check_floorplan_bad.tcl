read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Lane 0 turned away from the spine, one pin moved to the south edge, and one link of
# chain 0 cut
foreach inst [$block getInsts] {
  if {[string match *lane*0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setPlacementStatus FIRM
    break
  }
}

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 0 [expr {200000 + $width}] $height

set seen 0
foreach inst [$block getInsts] {
  set term [$inst findITerm SCD]
  if {$term ne "NULL" && [incr seen] == 100} {
    $term disconnect
    break
  }
}

# In a build with clock gates, one gate's test enable taken off scan_en
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
