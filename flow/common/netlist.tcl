read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# PORTS TAKEN OFF
# Inserted ports have no counterpart in the RTL, so the compared netlist goes without them.
foreach bterm [$block getBTerms] {
  if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} {
    set net [$bterm getNet]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog $::env(NETLIST_OUT)
