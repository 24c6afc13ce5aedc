# ROUTED REPAIR
# Sourced by flow/6_final.tcl at the top level, so the flow's settings are in view. Each round is
# repaired on extracted wires, routed and extracted again, and undone if it makes things worse.
# Sign-off read 0.1 ns less setup slack than the flow on the enables of the lane clock gates,
# hence the setup margin.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rc_rules_max -exact] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $drt_iterations \
    -output_drc $results/6_final_drc.rpt]
