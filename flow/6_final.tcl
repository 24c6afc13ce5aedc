source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTED REPAIR
# Slew, load, setup and hold are repaired on extracted wires, and each round is routed and
# extracted again. Repairs timed on global route estimates had left long routed nets unbuffered.
router_step routed_repair

# ANTENNAS AFTER THE SETUP REPAIR
# Cells that the routed repair adds can leave long nets over the ratio, so the repair of the route
# stage runs once more with its margin, and the nets that it changes are routed again. Its load
# gates and repeaters add load, so hold and the limits are repaired once more after it.
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
router_step routed_hold

# SPARE XOR INPUTS
# With both inputs of a spare XOR on its unit's low tie net, the router put a contact on each pin
# on neighbouring tracks, 0.17 um apart where the rule asks 0.19 (ct.2, R23), since it does not
# space the cuts of one net. Input B goes to the unit's high tie net here, once everything else is
# routed, and only the tie nets are routed again, so that the tree and the routed repairs stay
# as they were.
set block [ord::get_db_block]
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_*_xor2 [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm B]
  set low [$pin getNet]
  if {![string match spare_*_low [$low getName]]} {
    error "spare cells: [$inst getName]/B is on [$low getName], not on its unit's low tie net"
  }
  # A unit whose flop the tree stage removed has lost its high tie net with it.
  set high [$block findNet [string map {_low _high} [$low getName]]]
  if {$high eq "NULL"} {
    set tie [$block findInst [string map {_low _tie} [$low getName]]]
    if {$tie eq "NULL"} {
      error "spare cells: the unit of [$inst getName] has no tie cell"
    }
    set high [odb::dbNet_create $block [string map {_low _high} [$low getName]]]
    $tie setDoNotTouch 0
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
  }
  foreach object [list $inst $low $high] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $high
  foreach object [list $inst $low $high] {
    $object setDoNotTouch 1
  }
  lappend tie_nets $low $high
}
global_route -start_incremental
foreach net [lsort -unique $tie_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
puts "spare cells: [expr {[llength $tie_nets] / 2}] XOR B inputs tied high, [llength [lsort -unique $tie_nets]] tie nets routed again"

check_antennas -report_file $results/6_final_antenna.rpt

# DIODES FOR THE OPEN ANTENNA CHECK
set flow_dir [file dirname [info script]]
source [file join $flow_dir antenna_diodes.tcl]

# FILL
filler_placement [concat $decap_masters $fill_masters]
global_connect
check_placement -verbose
report_design_area

# FINAL TIMING
extracted_timing 6_final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
report_clock_skew

write_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
