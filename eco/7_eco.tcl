source [file join [file dirname [info script]] .. flow setup.tcl]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# BASE DATABASE
# The routed and signed-off base database is the start. Macros, pins, grid and the clock tree stay
# as they are, and only the patch cells and the repairs move.
read_db $::env(ECO_BASE)
set_placement_padding -masters $padded_masters -left 1 -right 1
set clock_tree_built 1
wire_values

# On placement estimates the routed base's port budgets counted from a register 0.36 ns before the
# extracted mean, and the patch's output paths read -0.59 ns. The stage picks it on extracted wires.
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set base_count [llength [$block getInsts]]
source $::env(ECO_CELLS)

# Registers go by their synthesized names, which end in the kind of flop ($_DFFE_PP_). The
# database keeps the brackets of a name escaped, as DEF writes them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set split [string first {$_} $name]
  if {$split > 0} {
    dict set registers [string range $name 0 [expr {$split - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "the base database has no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "the base database already has a net $name"
  }
  return [odb::dbNet_create $::block $name]
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

set touched {}
set added {}
set places [dict create]

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# A new cell starts at its anchor, and legalizing then moves only the new cells.
proc place_at {inst place} {
  dict set ::places $inst $place
  lassign $place x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# TRUNCATION REGISTER
# Four flops beside the configuration register, taken in turn onto whatever leaves of its gated
# clock the tree gave it, and on its reset. They are loaded from the same input word, bits 15 to
# 12, and go into the scan chain in front of planes_q[0].
set config [register {u_parser.planes_q[0]}]
set config_flops {}
foreach field {planes_q levels_q} width {4 3} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend config_flops [register "u_parser.$field\[$bit\]"]
  }
}
set config_place [centre $config_flops]
set leaves [lsort -unique [lmap flop $config_flops { pin_net $flop CLK }]]
if {[llength $leaves] == 0} {
  error "the configuration register has no clock leaf"
}
set reset_net [pin_net $config SET_B]
set scan_enable [pin_net $config SCE]
set scan_link [pin_net $config SCD]
set truncation_flop sky130_fd_sc_hd__sdfrtp_2
set truncation_buffer sky130_fd_sc_hd__buf_4
set flop_master [[ord::get_db] findMaster $truncation_flop]
set truncation {}
set truncation_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master [escaped "u_parser.truncation_q\[$bit\]\$_DFFE_PP0P_"]]
  set q [new_net [escaped "u_parser.truncation_q\[$bit\]"]]
  set data [pin_net [register "u_input_skid.main_data_q\[[expr {12 + $bit}]\]"] Q]
  set clock_net [lindex $leaves [expr {$bit % [llength $leaves]}]]
  foreach {pin net} [list CLK $clock_net D $data RESET_B $reset_net SCE $scan_enable SCD $scan_link Q $q] {
    [$flop findITerm $pin] connect $net
    lappend touched $net
  }
  place_at $flop $config_place
  lappend added $flop
  lappend truncation_flops $flop
  lappend truncation $q
  set scan_link $q
}
reconnect $config SCD $scan_link

# PATCH CELLS
# A patch module's input bits map onto nets of the base, and its output bits onto new nets that
# take over the loads named in its table. Its own wires become new nets. Every cell starts at the
# anchor of its patch, and a cell that drives an output bit starts at the register that it feeds.
# Each patch takes the truncation bits through buffers of its own at its anchor, so that the long
# nets from the parser have one load a patch.
proc add_patch {module tag inputs outputs anchor output_places} {
  set wires [dict create]
  for {set bit 0} {$bit < 4} {incr bit} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::truncation_buffer] eco_${tag}truncation$bit]
    set local [new_net eco_${tag}truncation_net$bit]
    [$buffer findITerm A] connect [lindex $::truncation $bit]
    [$buffer findITerm X] connect $local
    lappend ::touched [lindex $::truncation $bit] $local
    place_at $buffer $anchor
    lappend ::added $buffer
    dict set inputs "truncation\[$bit\]" $local
  }
  foreach cell [dict get $::eco_cells $module] {
    lassign $cell name master pins
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      error "no master $master for patch cell $name"
    }
    set inst [odb::dbInst_create $::block $found eco_${tag}[string trimright $name _]]
    set place $anchor
    foreach {pin reference} $pins {
      set split [string first : $reference]
      set kind [string range $reference 0 [expr {$split - 1}]]
      set what [string range $reference [expr {$split + 1}] end]
      if {$kind eq "wire"} {
        if {![dict exists $wires $what]} {
          dict set wires $what [new_net eco_${tag}net[string trim $what _]]
        }
        set net [dict get $wires $what]
      } elseif {[dict exists $inputs $what]} {
        set net [dict get $inputs $what]
      } elseif {[dict exists $outputs $what]} {
        set net [dict get $outputs $what]
        set place [dict get $output_places $what]
      } else {
        error "patch $tag: port bit $what of $module is not mapped"
      }
      [$inst findITerm $pin] connect $net
      lappend ::touched $net
    }
    place_at $inst $place
    lappend ::added $inst
  }
}

# LANE WRITE ENABLES
# Each lane's test of the written magnitude gates the next state of both decode write enables.
# Its anchor is the refinement unit's write register.
set lanes 0
while {[dict exists $registers "g_lane\[$lanes\].u_lane.u_banks.p0_dec_we_q\[0\]"]} {
  incr lanes
}
if {$lanes == 0} {
  error "the base database has no bank write enables"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set inputs [dict create]
  set outputs [dict create]
  set output_places [dict create]
  set magnitude_flops {}
  for {set bit 0} {$bit < 15} {incr bit} {
    set flop [register "g_lane\[$lane\].u_lane.u_refine.write_value_q\[$bit\]"]
    dict set inputs "magnitude\[$bit\]" [pin_net $flop Q]
    lappend magnitude_flops $flop
  }
  set enables {}
  for {set bank 0} {$bank < 2} {incr bank} {
    set flop [register "g_lane\[$lane\].u_lane.u_banks.p0_dec_we_q\[$bank\]"]
    dict set inputs "decode_we\[$bank\]" [pin_net $flop D]
    set kept [new_net "eco_lane${lane}_decode_we$bank"]
    dict set outputs "decode_we_kept\[$bank\]" $kept
    dict set output_places "decode_we_kept\[$bank\]" [$flop getLocation]
    lappend enables $flop $kept
  }
  foreach {flop kept} $enables {
    reconnect $flop D $kept
  }
  add_patch ztd_eco_write_keep lane${lane}_ $inputs $outputs [centre $magnitude_flops] $output_places
}

# RECONSTRUCTION
# The magnitude bits of the four coefficients (bits 14 to 0 of each 16) pass through the patch
# just before the buffer that drives each data pin, and the patch reads the output data registers
# for its nonzero test. The pin buffers, sign bits, the registers' own loads and the scan links
# stay as they are.
set inputs [dict create]
set outputs [dict create]
set output_places [dict create]
set data_flops {}
for {set coefficient 0} {$coefficient < 4} {incr coefficient} {
  for {set bit 0} {$bit < 15} {incr bit} {
    set index [expr {16 * $coefficient + $bit}]
    set port [expr {15 * $coefficient + $bit}]
    set flop [register "u_merger.u_fifo.out_data_q\[$index\]"]
    dict set inputs "magnitude\[$port\]" [pin_net $flop Q]
    lappend data_flops $flop

    set pin [$block findBTerm "m_axis_tdata\[$index\]"]
    if {$pin eq "NULL"} {
      error "the base database has no pin m_axis_tdata\[$index\]"
    }
    set data_net [$pin getNet]
    set drivers [lmap iterm [$data_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1 || [llength [$data_net getITerms]] != 1} {
      error "m_axis_tdata\[$index\] has [llength [$data_net getITerms]] cell pins on its net, one driver was expected"
    }
    set driver [lindex $drivers 0]
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    # The hold repair may have put a delay cell between the port buffer and the pin. The patch then
    # goes in front of the delay cell, which keeps the hold margin behind it.
    if {![regexp {^sky130_fd_sc_hd__((clk)?buf_\d+|dlygate\w+|dlymetal\w+)$} $master]} {
      error "m_axis_tdata\[$index\] is driven by $master, a buffer or delay cell was expected"
    }
    set rebuilt [new_net "eco_rebuilt$port"]
    dict set inputs "pin_data\[$port\]" [pin_net $buffer A]
    dict set outputs "rebuilt\[$port\]" $rebuilt
    dict set output_places "rebuilt\[$port\]" [$buffer getLocation]
    reconnect $buffer A $rebuilt
  }
}
add_patch ztd_eco_rebuild rebuild_ $inputs $outputs [centre $data_flops] $output_places

puts "eco: [llength $added] cells added to $base_count"

set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}

# PLACEMENT
# Every base cell is held from here to the end of the stage, so that the legalizing steps of the
# repairs move only new cells, and the clock tree and the base placement stay as they are.
remove_fillers
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# The truncation flops take no padding: with the site kept free on each side they found room
# only 80 to 220 um from the configuration register, against 50 to 90 um without (R23).
set_placement_padding -masters $truncation_flop -left 0 -right 0
detailed_placement

# Once legal, each truncation flop goes onto the configuration leaf whose buffer lies nearest.
# Taken in turn, one of them hung 90 um from its leaf buffer and took the leaf's clock pins to
# 169 ps at tt, over the limit of 150 (R23).
set leaf_drivers {}
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers $leaf [$iterm getInst]
    }
  }
}
foreach flop $truncation_flops {
  lassign [$flop getLocation] fx fy
  set best ""
  foreach {leaf driver} $leaf_drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne $nearest} {
    $clock_pin disconnect
    $clock_pin connect $nearest
  }
  lappend touched $nearest
  puts [format "eco: %s on %s, %.0f um from its buffer" [$flop getName] [$nearest getName] [um $best]]
}

set moved 0
foreach inst $added {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $moved} {
    set moved $distance
  }
}
puts "eco: patch cells legalized, largest move [um $moved] um"

# ROUTING
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# REPAIR ON GLOBAL WIRES
# Routed first and repaired after, the patch met 2.8 ns of negative slack and 388 pins over their
# limits, and the routed rounds that mended most of it were undone for three shorts where the new
# wires crowded a bank's corner: the stage ended at -0.23 ns (R23). The limits and setup are now
# repaired on the global routes first, with the constraints read again so that the truncation
# register's paths take their two periods. Base cells are held from resizing here, as they are
# throughout the stage, so that only new cells change.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_false_path -setup -from [get_ports $::constant_test_ports]
set_propagated_clock [all_clocks]
set base_held {}
foreach inst $held {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend base_held $inst
  }
}
# Setup is repaired here without the routed stages' margin: with it, the repair put 111 buffers
# on base paths that the routed base had closed and that stood within 0.25 ns only on these
# estimates (trial x13). The routed repair below keeps the margin.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp
detailed_placement
global_route -end_incremental
foreach inst $base_held {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

detailed_route -output_drc $results/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
write_stage 7_eco_routed

# The constraints are read again now that the truncation register exists, so that its paths take
# their two periods, once the new nets are routed and can be extracted.
read_constraints 1
set_propagated_clock [all_clocks]

# ROUTED REPAIR
# The truncation bits run across the die and leave the flop with far too much load, so the limits
# and timing are repaired on extracted wires, as in the final stage of the base.
router_step routed_repair
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_route -output_drc $results/7_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
router_step routed_hold
check_antennas -report_file $results/7_eco_antenna.rpt

# DIODES FOR THE OPEN ANTENNA CHECK
source [file join $flow_dir antenna_diodes.tcl]

# FILL
filler_placement [concat $decap_masters $fill_masters]
global_connect
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_design_area

# FINAL TIMING
extracted_timing 7_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -through [get_nets -quiet {u_parser.truncation_q*}] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits

write_stage 7_eco
write_def $results/7_eco.def
write_verilog $results/7_eco.v
