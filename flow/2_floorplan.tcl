source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_verilog $::env(FLOW_NETLIST)
link_design zerotree_decoder
read_constraints
wire_values
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file join [file dirname [info script]] scan_swap.tcl]

# MACROS BY LANE
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [$inst getName]
  if {![regexp $lane_pattern $name -> lane]} {
    error "macro $name has no lane index"
  }
  set kind ""
  foreach {candidate pattern} $bank_patterns {
    if {[regexp $pattern $name]} {
      set kind $candidate
    }
  }
  if {$kind == ""} {
    error "macro $name is no known bank"
  }
  dict set banks $lane $kind $inst
}
set lanes [lsort -integer [dict keys $banks]]
set lane_count [llength $lanes]
foreach lane $lanes {
  foreach kind {bank0 bank1 list} {
    if {![dict exists $banks $lane $kind]} {
      error "lane $lane has no $kind"
    }
  }
}
puts "floorplan: $lane_count lanes, [expr {3 * $lane_count}] macros"

# Rotated coefficient banks stand upright: their width is the master height.
set coef_macro [[ord::get_db] findMaster $coef_master]
set list_macro [[ord::get_db] findMaster $list_master]
set coef_w [um [$coef_macro getHeight]]
set coef_h [um [$coef_macro getWidth]]
set list_w [um [$list_macro getWidth]]
set list_h [um [$list_macro getHeight]]

# RING STRIPS
# Turned by 90 degrees, the met4 strips along the short sides lie across the bank, at heights
# equal to their x in the master.
foreach supply {vccd1 vssd1} {
  set centers {}
  foreach mpin [[$coef_macro findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "met4"} {
        lappend centers [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      }
    }
  }
  set strips($supply) [lsort -real $centers]
}
set vcc_low [lindex $strips(vccd1) 0]
set vcc_high [lindex $strips(vccd1) end]
set vss_low [lindex $strips(vssd1) 0]
set vss_high [lindex $strips(vssd1) end]
set ring_span [expr {$vss_high - $vcc_low}]
puts [format "grid: ring span %.3f um" $ring_span]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_needed [expr {$cell_area / $target_utilization}]
puts [format "floorplan: cell area after scan swap %.0f um2, free area needed %.0f um2" $cell_area $free_needed]

# OUTLINE
# The south row stands on the core's lower edge and the north row below its upper edge. The row
# spacing d is a whole number of cell rows, and the strap lattice must meet a ring strip at both
# ends of every rotated bank. A row uses either VPWR on its lower vccd1 strip (end A) or VGND on
# its lower vssd1 strip (end B).
proc lattice_phase {y end pitch} {
  global vcc_low vss_low
  if {$end == "A"} {
    set phase [expr {$y + $vcc_low}]
  } else {
    set phase [expr {$y + $vss_low - $pitch / 2.0}]
  }
  return [expr {$phase - floor($phase / $pitch) * $pitch}]
}

proc wrapped {value pitch} {
  return [expr {$value - round($value / $pitch) * $pitch}]
}

set band_min [expr {$list_strip + $list_h + $halo_y + $channel_min}]
set d_min [snap [expr {$coef_h + $band_min}] $row_height up]
set margin_rows [expr {int(ceil($core_margin / $row_height))}]
set spacings {}
if {$frozen_spacing != ""} {
  set spacings [list $frozen_spacing]
} else {
  for {set d $d_min} {$d < $d_min + 600.0} {set d [expr {$d + $row_height}]} {
    lappend spacings $d
  }
}
set plan {}
foreach d $spacings {
  set best_fit 1e9
  foreach k $strap_k {
    for {set step -5} {$step <= 5} {incr step} {
      set pitch [expr {round($ring_span / ($k + 0.5) * 100.0 + $step) / 100.0}]
      set span_error [expr {abs($ring_span - ($k + 0.5) * $pitch)}]
      foreach north_end {A B} {
        foreach south_end {A B} {
          set mismatch [wrapped [expr {[lattice_phase $d $north_end $pitch] - [lattice_phase 0.0 $south_end $pitch]}] $pitch]
          set fit [expr {abs($mismatch) / 2.0 + $span_error}]
          if {$fit < $best_fit} {
            set best_fit $fit
            set best [list $pitch $north_end $south_end $mismatch]
          }
        }
      }
    }
  }
  if {$best_fit > $strap_fit} {
    continue
  }
  lassign $best pitch north_end south_end mismatch

  # Core margin: choose among a few whole rows so that bank edges facing the band lie just past a
  # routing tile line, where the global router loses least capacity.
  set best_penalty 1e9
  for {set extra 0} {$extra < 6} {incr extra} {
    set y0 [expr {($margin_rows + $extra) * $row_height}]
    set list_y [expr {$y0 + [snap [expr {$coef_h + $list_strip}] $row_height up]}]
    set penalty 0.0
    foreach {edge facing} [list [expr {$y0 + $coef_h}] up [expr {$y0 + $d}] down [expr {$list_y + $list_h}] up] {
      set past [expr {$edge - floor($edge / $gcell) * $gcell}]
      if {$facing == "down"} {
        set past [expr {$gcell - $past}]
      }
      set penalty [expr {$penalty + abs($past - $edge_offset_goal)}]
    }
    if {$penalty < $best_penalty} {
      set best_penalty $penalty
      set core_y0 $y0
    }
  }
  set core_h [snap [expr {$d + $coef_h}] $row_height up]
  set die_h [snap [expr {$core_y0 + $core_h + $core_margin}] 0.01 up]
  set die_w [snap [expr {$aspect_ratio * $die_h}] 0.01]
  set core_x0 [snap $core_margin $site_width up]
  set core_x1 [snap [expr {$die_w - $core_margin}] $site_width down]
  set core_w [expr {$core_x1 - $core_x0}]
  set core_y1 [expr {$core_y0 + $core_h}]

  # Blocked area: every macro with its halo, except the halos of the rows toward the core edges.
  set blocked [expr {2 * $lane_count * ($coef_w + 2 * $halo_x) * ($coef_h + $halo_y)}]
  set blocked [expr {$blocked + $lane_count * ($list_w + 2 * $halo_x) * ($list_h + 2 * $halo_y)}]
  set free [expr {$core_w * $core_h - $blocked}]
  set gap [expr {($core_w - $lane_count * $coef_w) / ($lane_count - 1 + 2 * $end_gap_ratio)}]
  set plan [list $d $pitch $north_end $south_end $mismatch $core_y0 $die_w $die_h $free $gap]
  if {$free >= $free_needed} {
    break
  }
}
if {$plan == ""} {
  error "no row spacing meets the strap lattice"
}
lassign $plan d pitch north_end south_end mismatch core_y0 die_w die_h free gap
if {$free < $free_needed && $frozen_spacing == ""} {
  error "no outline reaches [expr {100 * $target_utilization}]% utilization"
}
if {$die_w * $die_h > $max_die_area} {
  error [format "outline %.0f x %.0f um is over the area limit" $die_w $die_h]
}
if {$gap < $bank_gap_min} {
  error [format "bank gaps of %.1f um are under %.1f um" $gap $bank_gap_min]
}
set core_x0 [snap $core_margin $site_width up]
set core_x1 [snap [expr {$die_w - $core_margin}] $site_width down]
set core_y1 [expr {$core_y0 + [snap [expr {$d + $coef_h}] $row_height up]}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), row spacing %.2f um, gaps %.1f um" \
  $die_w $die_h [expr {$die_w * $die_h / 1e6}] $d $gap]
puts [format "floorplan: utilization %.1f%% of %.0f um2 outside macros and halos" \
  [expr {100.0 * $cell_area / $free}] $free]
puts [format "grid: strap pitch %.2f um, north row end %s, south row end %s, row mismatch %.3f um" \
  $pitch $north_end $south_end $mismatch]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACRO PLACEMENT
# Bank 0 of every lane stands in the north row and bank 1 in the south row, both with port 0's
# control pins toward the band. Odd columns are mirrored, so that each gap holds the same port of
# its two neighbours. List banks lie on the band's lower edge with port 0 facing the channel.
proc pin_side {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set outline [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides [list \
    west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
    south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
  set nearest ""
  foreach {side distance} $sides {
    if {$nearest == "" || $distance < $best} {
      set nearest $side
      set best $distance
    }
  }
  return $nearest
}

proc place_bank {inst x y orients control_side data_side} {
  foreach orient $orients {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    if {[pin_side $inst csb0] == $control_side && [pin_side $inst {dout0[0]}] == $data_side} {
      $inst setPlacementStatus FIRM
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts port 0 control $control_side and data $data_side"
}

set turned {R90 R270 MXR90 MYR90}
set upright {R0 MX}
set y_south $core_y0
set y_north [expr {$core_y0 + $d}]
set band_y0 [expr {$y_south + $coef_h}]
set band_y1 $y_north
set list_y [expr {$core_y0 + [snap [expr {$coef_h + $list_strip}] $row_height up]}]
set macro_rows {}
for {set column 0} {$column < $lane_count} {incr column} {
  set lane [lindex $lanes $column]
  set x [snap [expr {$core_x0 + $end_gap_ratio * $gap + $column * ($coef_w + $gap)}] $site_width]
  set data_side [expr {$column % 2 ? "west" : "east"}]
  set orient0 [place_bank [dict get $banks $lane bank0] $x $y_north $turned south $data_side]
  set orient1 [place_bank [dict get $banks $lane bank1] $x $y_south $turned north $data_side]
  set list_x [snap [expr {$x + ($coef_w - $list_w) / 2.0}] $site_width]
  set orient2 [place_bank [dict get $banks $lane list] $list_x $list_y $upright west north]
  lappend bank_x $x
  lappend macro_rows [list $lane $x $orient0 $orient1 $list_x $orient2]
  puts [format "floorplan: lane %d banks at x %.2f (%s north, %s south), list at %.2f %.2f (%s)" \
    $lane $x $orient0 $orient1 $list_x $list_y $orient2]
}

# PINS
# Stream pins enter within the band's span, the flags over the west end gap, and the test and
# clock pins through the south gaps, with clk in the gap nearest the middle.
set gaps {}
set west_face $core_x0
foreach x $bank_x {
  lappend gaps [list [expr {$west_face + $halo_x + 2.0}] [expr {$x - $halo_x - 2.0}]]
  set west_face [expr {$x + $coef_w}]
}
lappend gaps [list [expr {$west_face + $halo_x + 2.0}] [expr {$core_x1 - $halo_x - 2.0}]]

set band_pins_low [expr {$band_y0 + $halo_y}]
set band_pins_high [expr {$band_y1 - $halo_y}]
set_io_pin_constraint -region left:$band_pins_low-$band_pins_high \
  -pin_names {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}
set_io_pin_constraint -region right:$band_pins_low-$band_pins_high \
  -pin_names {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast m_axis_tready}
lassign [lindex $gaps 0] flag_low flag_high
set_io_pin_constraint -region top:$flag_low-$flag_high -pin_names {irq err_flags*}

set middle [expr {$die_w / 2.0}]
set clock_gap 0
for {set index 1} {$index < [llength $gaps]} {incr index} {
  lassign [lindex $gaps $index] low high
  lassign [lindex $gaps $clock_gap] best_low best_high
  if {abs(($low + $high) / 2.0 - $middle) < abs(($best_low + $best_high) / 2.0 - $middle)} {
    set clock_gap $index
  }
}
set south_pins [dict create]
lassign [lindex $gaps $clock_gap] low high
set centre [expr {($low + $high) / 2.0}]
dict lappend south_pins $clock_gap [list [expr {$centre - 0.1}] scan_en] [list $centre clk] \
  [list [expr {$centre + 0.1}] test_mode]
lassign [lindex $gaps 0] low high
dict lappend south_pins 0 [list [expr {($low + $high) / 2.0}] rst_n]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {$core_x0 + ($chain + 0.5) * ($core_x1 - $core_x0) / $scan_chains}]
  set nearest 0
  for {set index 0} {$index < [llength $gaps]} {incr index} {
    lassign [lindex $gaps $index] low high
    lassign [lindex $gaps $nearest] best_low best_high
    if {abs(($low + $high) / 2.0 - $target) < abs(($best_low + $best_high) / 2.0 - $target)} {
      set nearest $index
    }
  }
  dict lappend south_pins $nearest [list [expr {$target - 0.01}] scan_in\[$chain\]] \
    [list [expr {$target + 0.01}] scan_out\[$chain\]]
}
set track_pitch [um [[$tech findLayer $pin_ver_layer] getPitchX]]
dict for {index pins} $south_pins {
  lassign [lindex $gaps $index] low high
  set pins [lsort -real -index 0 $pins]
  set step [expr {($high - $low) / ([llength $pins] + 1)}]
  set position $low
  foreach pin $pins {
    set position [expr {$position + $step}]
    set x [expr {[snap [expr {$position - $track_pitch / 2.0}] $track_pitch] + $track_pitch / 2.0}]
    place_pin -pin_name [lindex $pin 1] -layer $pin_ver_layer -location [list $x [expr {$pin_depth / 2.0}]] \
      -pin_size [list 0.28 $pin_depth]
  }
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -corner_avoidance 0

# TAPS AND ROWS
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# met4 straps stand at the middle of every gap and repeat at a whole fraction of the column
# pitch, so none of them comes near a bank face and its pins.
set column_pitch [expr {$coef_w + $gap}]
set first_gap_centre [expr {[lindex $bank_x 0] - $gap / 2.0}]
set met4_pitch ""
for {set count [expr {int(round($column_pitch / $met4_pitch_goal))}]} {$count > 1} {incr count -1} {
  set candidate [expr {$column_pitch / $count}]
  set clear 1
  for {set strap $first_gap_centre} {$strap < $core_x1} {set strap [expr {$strap + $candidate}]} {
    foreach x $bank_x {
      foreach face [list $x [expr {$x + $coef_w}]] {
        if {abs($strap - $face) < $met4_face_keepout} {
          set clear 0
        }
      }
    }
  }
  if {$clear} {
    set met4_pitch [snap $candidate 0.01]
    break
  }
}
if {$met4_pitch == ""} {
  error "no met4 strap pitch keeps clear of the bank faces"
}
set met4_offset [expr {$first_gap_centre - $core_x0}]
set met4_offset [snap [expr {$met4_offset - floor($met4_offset / $met4_pitch) * $met4_pitch}] 0.01]

# Strap offsets count to the strap's centre. The lowest strap may be either supply, and may reach
# past the core edge, where the south banks' lower strips lie.
set vpwr_phase [expr {[lattice_phase $y_south $south_end $pitch] + $mismatch / 2.0}]
set lowest $core_y0
set vpwr_first [expr {$vpwr_phase + ceil(($lowest - $vpwr_phase) / $pitch) * $pitch}]
set vgnd_first [expr {$vpwr_phase + $pitch / 2.0 + ceil(($lowest - $vpwr_phase - $pitch / 2.0) / $pitch) * $pitch}]
if {$vpwr_first < $vgnd_first} {
  set met5_first POWER
  set met5_offset [snap [expr {$vpwr_first - $core_y0}] 0.005]
} else {
  set met5_first GROUND
  set met5_offset [snap [expr {$vgnd_first - $core_y0}] 0.005]
}
puts [format "grid: met4 pitch %.2f offset %.2f, met5 pitch %.2f offset %.3f from %s" \
  $met4_pitch $met4_offset $pitch $met5_offset $met5_first]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $pitch -offset $met5_offset \
  -spacing [expr {$pitch / 2.0 - $met5_width}] -starts_with $met5_first -extend_to_boundary -allow_out_of_core
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name banks -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {met4 met5}
pdngen

# STRAPS ON THE RING STRIPS
# Every rotated bank must have a via4 on its vccd1 strip and on its vssd1 strip.
set open_supplies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $coef_master} {
    continue
  }
  foreach supply {vccd1 vssd1} {
    set net [[$inst findITerm $supply] getNet]
    set outline [$inst getBBox]
    set joined 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          set joined 1
        }
      }
    }
    if {!$joined} {
      lappend open_supplies "[$inst getName]/$supply"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "supply pins with no via from the grid: $open_supplies"
}

# POWER SOURCES
# The block is fed at both ends of every met5 strap. Sign-off takes these points.
set sources [open $results/power_sources.toml w]
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "met5"} {
        continue
      }
      if {[$box xMin] > 0 || [$box xMax] < [dbu $die_w]} {
        continue
      }
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMin]] + 1.0}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {[um [$box xMax]] - 1.0}] $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# FLOORPLAN RECORD
set record [open $results/floorplan.tcl w]
foreach name {die_w die_h core_x0 core_y0 core_x1 core_y1 d gap pitch met4_pitch met4_offset
              met5_offset band_y0 band_y1 list_y cell_area free lane_count coef_w coef_h list_w list_h} {
  set value [set $name]
  if {[string is double -strict $value]} {
    set value [regsub {\.?0+$} [format %.4f $value] ""]
  }
  puts $record [list set $name $value]
}
puts $record [list set bank_x $bank_x]
puts $record [list set macro_rows $macro_rows]
close $record

write_stage 2_floorplan
write_def $results/2_floorplan.def
