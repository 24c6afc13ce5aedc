# Islands of spare cells for changes in metal only. Sourced by the place stage after global
# placement, with the floorplan record in view.
set block [ord::get_db_block]
set db [ord::get_db]

# REGISTERS
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend registers [list $inst {*}[centre_um $inst]]
  }
}

proc quantile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

# PLACES FOR ISLANDS
# Cell rows outside the macro halos: the six columns between and beside the coefficient banks,
# south and north of the band, the channel above the list banks, and the band's two ends. The
# list-bank mouths and the strips under the list banks are left out.
set margin $spare_edge_margin
set columns {}
set west_x [expr {$core_x0 + $margin}]
foreach x $bank_x {
  lappend columns [list $west_x [expr {$x - $margin}]]
  set west_x [expr {$x + $coef_w + $margin}]
}
lappend columns [list $west_x [expr {$core_x1 - $margin}]]
set list_east [expr {[lindex $macro_rows end 4] + $list_w}]
set areas {}
foreach column $columns {
  lassign $column x0 x1
  lappend areas [list $x0 [expr {$core_y0 + $margin}] $x1 [expr {$band_y0 - $margin}]]
  lappend areas [list $x0 [expr {$band_y1 + $margin}] $x1 [expr {$core_y1 - $margin}]]
}
set channel [list [expr {$core_x0 + $margin}] [expr {$list_y + $list_h + $margin}] \
  [expr {$core_x1 - $margin}] [expr {$band_y1 - $margin}]]
lappend areas $channel
lappend areas [list [expr {$core_x0 + $margin}] [expr {$band_y0 + $margin}] \
  [expr {[lindex $macro_rows 0 4] - $margin}] [expr {$band_y1 - $margin}]]
lappend areas [list [expr {$list_east + $margin}] [expr {$band_y0 + $margin}] \
  [expr {$core_x1 - $margin}] [expr {$band_y1 - $margin}]]

proc into_areas {x y} {
  set best ""
  foreach area $::areas {
    lassign $area x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place [list $cx $cy]
    }
  }
  return $place
}

# DEDICATED ISLANDS
# Sized from where the truncation change landed: its flops and long-wire buffers at the west end,
# 41 cells at each lane's write enables and 143 in the merger at the east edge.
set islands {}
proc add_island {name x y units} {
  lappend ::islands [list $name {*}[into_areas $x $y] $units]
}

proc register_places {pattern} {
  set xs {}
  set ys {}
  foreach register $::registers {
    lassign $register inst x y
    if {[regexp $pattern [$inst getName]]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spare cells: no register matches $pattern"
  }
  return [list $xs $ys]
}

lassign [register_places {^u_(parser|input_skid)\.}] xs ys
set x [quantile $xs 0.5]
add_island west_0 $x [expr {[quantile $ys 0.5] - $spare_island_step}] $spare_units_west
add_island west_1 $x [expr {[quantile $ys 0.5] + $spare_island_step}] $spare_units_west

lassign [register_places {^u_(merger|output_fifo)\.}] xs ys
set x [quantile $xs 0.5]
foreach share {0.25 0.5 0.75} index {0 1 2} {
  add_island east_$index $x [quantile $ys $share] $spare_units_east
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach bank {0 1} {
    lassign [register_places "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.u_banks\\.\\w+\\\\?\\\[$bank\\\\?\\\]"] xs ys
    add_island lane${lane}_bank$bank [quantile $xs 0.5] [quantile $ys 0.5] $spare_units_bank
  }
}

# EVEN ISLANDS
# One small island every spare_pitch along each column and the channel, except near a dedicated
# one, so that every register has an island within the reach stated in the plan.
set dedicated $islands
proc near_dedicated {x y} {
  foreach island $::dedicated {
    lassign $island name ix iy
    if {abs($ix - $x) + abs($iy - $y) < $::spare_pitch / 2.0} {
      return 1
    }
  }
  return 0
}
set index 0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set across [expr {max(1, int(round(($x1 - $x0) / $spare_pitch)))}]
  set along [expr {max(1, int(round(($y1 - $y0) / $spare_pitch)))}]
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $along} {incr j} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $across}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $along}]
      if {![near_dedicated $x $y]} {
        add_island even_$index $x $y $spare_units_even
        incr index
      }
    }
  }
}

# CELLS
# Each unit has a tie cell of its own in its middle, which ties the unit's inputs low and the
# flop's reset high. Flops take scan_en and join the scan chains when they are stitched. Their clock
# pins stay open until the tree is built, and are then hung on existing leaves, so the tree builder
# never sees them.
set scan_en_net [[$block findBTerm scan_en] getNet]
set tie [$db findMaster $tie_master]
set count 0
set flops 0
foreach island $islands {
  lassign $island name x y units
  set slot 0
  for {set unit 0} {$unit < $units} {incr unit} {
    set ux [expr {$x + (($unit % 2) - 0.5) * 60.0}]
    set uy [expr {$y + (($unit / 2) - 0.5) * 4 * $row_height}]
    set tie_cell [odb::dbInst_create $block $tie spare_${name}_${unit}_tie]
    $tie_cell setLocation [dbu $ux] [dbu $uy]
    $tie_cell setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${name}_${unit}_low]
    [$tie_cell findITerm LO] connect $low
    set high ""
    set column 0
    foreach {kind number} $spare_unit {
      for {set k 0} {$k < $number} {incr k} {
        set master [$db findMaster sky130_fd_sc_hd__$kind]
        set cell [odb::dbInst_create $block $master spare_${name}_${slot}_[lindex [split $kind _] 0]]
        $cell setLocation [dbu [expr {$ux + (($column % 8) - 4) * 6.0}]] [dbu [expr {$uy + (($column / 8) * 2 - 1) * $row_height}]]
        $cell setPlacementStatus PLACED
        incr slot
        incr column
        incr count
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK - DIODE - SCD { }
            SCE { $iterm connect $scan_en_net }
            RESET_B {
              if {$high eq ""} {
                set high [odb::dbNet_create $block spare_${name}_${unit}_high]
                [$tie_cell findITerm HI] connect $high
              }
              $iterm connect $high
            }
            default { $iterm connect $low }
          }
        }
        if {[$cell findITerm CLK] ne "NULL"} {
          incr flops
        }
      }
    }
  }
}
puts "spare cells: $count spares, $flops of them flops, in [llength $islands] islands"

set island_list [open $results/spare_islands.tsv w]
puts $island_list "island\tx_um\ty_um\tunits"
foreach island $islands {
  puts $island_list [join $island \t]
}
close $island_list

# REACH
# Checked once the placement is legal: every register must have an island within spare_reach.
proc spare_reach {} {
  set farthest 0.0
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre_um $inst] x y
    set nearest ""
    foreach island $::islands {
      lassign $island name ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set sum [expr {$sum + $nearest}]
    incr count
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_register [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
    }
  }
  puts [format "spare cells: %d islands, register to nearest island %.0f um on average, %.0f um at most (%s)" \
    [llength $::islands] [expr {$sum / $count}] $farthest $farthest_register]
  if {$farthest > $::spare_reach} {
    error "spare cells: a register lies [format %.0f $farthest] um from its nearest island, over $::spare_reach um"
  }
}

# HOLDS
# Spare gates, diodes and their tie cells and nets are held from here on. The flops stay free
# until they hang on the built tree.
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_*]
