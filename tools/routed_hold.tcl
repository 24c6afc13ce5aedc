# HOLD AND LIMITS
# Sourced by flow/6_final.tcl after the last antenna repair, whose load gates and repeaters took a
# few nets past the slew limit at sign-off (R10). When a round of the setup repair that pads hold
# to the margin loses setup, it is undone and the repair settles for the hold slack that it has
# (RCX-0996), which left scan links 0.04 ns short at sign-off. This call repairs hold and the
# limits alone: at a setup margin of -1 ns no setup repair is made.
repair_routed_timing -rounds 4 -setup_margin -1.0 -hold_margin $final_hold_margin \
  -extract_args [list -ext_model_file $rc_rules_max -exact] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $drt_iterations \
    -output_drc $results/6_final_drc.rpt]
