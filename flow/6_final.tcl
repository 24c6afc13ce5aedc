source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTED TIMING
extract_parasitics -ext_model_file $rc_rules_max
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# ECO
# Setup and hold ends that still miss are repaired in place, and the router finishes only the
# nets whose pins changed. The repairs work on global route estimates. Once they have run, this
# session no longer times the extracted wires faithfully, so the figures after the ECO come from
# a fresh extraction of the written database.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < 0 || $hold_slack < 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -skip_last_gasp
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter $drt_iterations -verbose 1
}

# FILL
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose
report_design_area

write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
