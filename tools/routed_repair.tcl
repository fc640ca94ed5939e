# Repair of a routed database on extracted wires, by the router's own command, which routes
# and extracts again after each round and undoes a round that routes badly or gains little.
# Every round that gains is kept and area counts for little, since an ECO's patch is small
# and its start cells cannot be resized.
proc routed_repair {setup_margin hold_margin rcx_rules capacitance_margin} {
  set_opt_config -area_per_period 20
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
    -extract_args [list -ext_model_file $rcx_rules] \
    -design_args [list -cap_margin $capacitance_margin -slew_margin $capacitance_margin]
}
