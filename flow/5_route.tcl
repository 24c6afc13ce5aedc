source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_route_congestion.rpt -verbose
write_guides $results/5_route.guide

# REPAIR ON GLOBAL WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# The repair also adds repeaters and load gates on long nets, after the last timing repair here.
# The final stage repairs the slews and delays that they leave, on extracted wires.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
check_antennas -report_file $results/5_route_antenna.rpt

write_stage 5_route
