source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
set block [ord::get_db_block]

# CLOCK GATES BESIDE THEIR LOADS
# The placer leaves a clock gate near its enable logic, which can be a bank's width away from the
# registers that it clocks. The gated branch then crosses the bank through the crowded channels,
# and the detours made the output registers 2.4 ns late. Each gate moves to the median of its
# loads before the tree is built, the gates that clock registers first, then the lane gates that
# clock them.
proc clock_gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set inner_gates {}
set outer_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] == "NULL"} {
    continue
  }
  set outer 0
  foreach load [clock_gate_loads $inst] {
    if {[[$load getMaster] findMTerm GCLK] != "NULL"} {
      set outer 1
    }
  }
  if {$outer} {
    lappend outer_gates $inst
  } else {
    lappend inner_gates $inst
  }
}

set moved 0
foreach gate [concat $inner_gates $outer_gates] {
  set xs {}
  set ys {}
  foreach load [clock_gate_loads $gate] {
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    continue
  }
  $gate setLocation [median $xs] [median $ys]
  incr moved
}
detailed_placement
puts "clock: $moved clock gates moved to the median of their loads"

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which reached them 1.5 ns before the
# registers. Their clock pins are taken off the tree and later hung on register leaves of the
# same clock net, which is the lane's gated clock, so that the logic stays the same.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
# The clk pin sits in the south gap nearest the middle, so the root buffer stands there.
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -max_slew $cts_max_slew -balance_levels
report_cts -out_file $results/4_cts_tree.txt

# GATES THAT DRIVE REPEATERS
# A group gate of drive 1 or 2 that the tree builder gave repeaters to drive reached 0.78 ns of slew
# at their inputs in sign-off's timing, over the 0.75 ns limit. Those gates, and the lane gates,
# take the strongest size.
set strong_gate [[ord::get_db] findMaster $clock_gate_strong]
set resized 0
foreach gate $outer_gates {
  if {[$gate getMaster] ne $strong_gate} {
    $gate swapMaster $strong_gate
    incr resized
  }
}
foreach gate $inner_gates {
  if {[$gate getMaster] eq $strong_gate} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
      $gate swapMaster $strong_gate
      incr resized
      break
    }
  }
}
puts "clock: $resized clock gates that drive repeaters set to [$strong_gate getName]"

# LANE FEEDS
# The tree builder reaches the lane gates through three or four of its repeaters, spread to serve
# the registers outside the lanes as well. Each lane gate gets a chain of its own from the root
# buffer instead, a clkbuf_16 beside the root and one every 1500 um on the way, and the repeaters
# that served only the gate are removed.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set root_buffer [[lindex [clock_loads [[$block findBTerm clk] getNet]] 0] getInst]
set root_net [[$root_buffer findITerm X] getNet]
lassign [$root_buffer getLocation] root_x root_y
set feed_master [[ord::get_db] findMaster $lane_feed_buffer]
set_propagated_clock [all_clocks]
set emptied {}
set feeds 0
set longer 0
foreach gate $outer_gates {
  set pin [$gate findITerm CLK]
  lappend emptied [[$pin getNet] getName]
  $pin disconnect
  lassign [$gate getLocation] gate_x gate_y
  set hops [expr {int(ceil((abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double([dbu $lane_feed_hop])))}]

  # A feed that leaves the gate's clock pin slower than lane_feed_max_slew on the estimates is built
  # again with one repeater more. A single hop of 1.4 mm reached 0.90 ns there at sign-off.
  while 1 {
    set driver_net $root_net
    set chain {}
    for {set hop 0} {$hop < $hops} {incr hop} {
      set buffer [odb::dbInst_create $block $feed_master lane_feed_${feeds}_$hop]
      set net [odb::dbNet_create $block lane_feed_net_${feeds}_$hop]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $net
      set share [expr {double($hop) / $hops}]
      $buffer setLocation [expr {int($root_x + $share * ($gate_x - $root_x))}] \
        [expr {int($root_y + [dbu 30] + $share * ($gate_y - $root_y))}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer $net
      set driver_net $net
    }
    $pin connect $driver_net
    estimate_parasitics -placement
    if {[get_property [get_pins "[$gate getName]/CLK"] slew_max] <= $lane_feed_max_slew || $hops >= 4} {
      break
    }
    $pin disconnect
    foreach {buffer net} $chain {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr hops
    incr longer
  }
  incr feeds
}

# A repeater left with no load goes, and one left with a single repeater to drive is bridged, since
# it then only delays the rest of the tree. A bridge that leaves any load of the net above it slower
# than top_bridge_max_slew on the estimates is undone. Unchecked, one drew a clkbuf_8 out to two
# repeaters 1.7 mm apart, 1.05 ns at sign-off.
proc worst_load_slew {net} {
  estimate_parasitics -placement
  set slew 0.0
  foreach iterm [clock_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

set dropped 0
set kept 0
while {[llength $emptied] > 0} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set loads [clock_loads $net]
  if {[llength $loads] == 1 && [regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set load [lindex $loads 0]
    $load disconnect
    $load connect $input
    if {[worst_load_slew $input] > $top_bridge_max_slew} {
      $load disconnect
      $load connect $net
      incr kept
      continue
    }
  } elseif {[llength $loads] > 0} {
    continue
  }
  lappend emptied [$input getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr dropped
}
detailed_placement
puts "clock: $feeds lane gates fed from the root buffer, $longer feeds given a repeater more, $dropped tree repeaters removed or bridged, $kept kept for slew"

# Register leaves below a clock net: nets reached from it through buffers alone.
proc register_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {__(clkbuf|buf|clkinv|inv)_} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {[$master findMTerm SCD] != "NULL" && ![string match spare_* [[$iterm getInst] getName]]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own, fed from the input of the nearest leaf driver
# and placed beside that driver, so that it alone drives the wire to the macro. Hung on the leaf
# net itself, the macro pins loaded one leaf to over 1 ns of slew and made the registers on it
# late. Placed at the macro pin, the buffers drew their feed nets out by up to 1.2 mm, to 0.90 ns
# of slew (R09).
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach pair $macro_clock_pins {
  lassign $pair iterm root
  set leaves [register_leaves $root]
  if {[llength $leaves] == 0} {
    error "clock net [$root getName] of [[$iterm getInst] getName] has no register leaves"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best == "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  set feed ""
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL"} {
      set feed [$input getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [[$best getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
puts "clock: [llength $macro_clock_pins] macro clock pins buffered beside the nearest register leaf of their own clock net"
detailed_placement

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
wire_values

# REGISTERS OUTSIDE THE LANES
# The tree builder balanced the registers outside the lanes against lane gates deep in its tree,
# so once the lanes are fed from the root those registers come late, through chains of repeaters
# that drive one repeater each. Such links are bridged, each time the one above the most late
# registers, until the registers outside the lanes are no later than the lane registers on average.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkbuf_} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

set lane_registers {}
foreach gate $outer_gates {
  lappend lane_registers {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
}
set bridged 0
set kept_links [dict create]
for {set round 0} {$round < $top_bridge_rounds} {incr round} {
  estimate_parasitics -placement
  set lane_mean [mean_arrival $lane_registers]
  set top_loads {}
  foreach iterm [clock_loads $root_net] {
    if {![string match lane_feed_* [[$iterm getInst] getName]]} {
      lappend top_loads $iterm
    }
  }
  set top_registers {}
  set links {}
  set front [lmap iterm $top_loads {$iterm getInst}]
  while {[llength $front] > 0} {
    set inst [lindex $front 0]
    set front [lrange $front 1 end]
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      continue
    }
    set loads [clock_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] == 1 && [regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend links $inst
    }
    foreach iterm $loads {
      lappend front [$iterm getInst]
    }
  }
  foreach iterm $top_loads {
    set inst [$iterm getInst]
    if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      lappend top_registers {*}[clock_sinks [[$inst findITerm X] getNet]]
    }
  }
  set top_mean [mean_arrival $top_registers]
  puts [format "clock: round %d, lane registers %.3f ns, registers outside the lanes %.3f ns" $round $lane_mean $top_mean]
  if {$top_mean <= $lane_mean || [llength $links] == 0} {
    break
  }
  set best ""
  set best_late 0
  foreach link $links {
    if {[dict exists $kept_links [$link getName]]} {
      continue
    }
    set late 0
    foreach sink [clock_sinks [[$link findITerm X] getNet]] {
      if {[get_property [get_pins "[$sink getName]/CLK"] arrival_max_rise] > $lane_mean} {
        incr late
      }
    }
    if {$late > $best_late} {
      set best $link
      set best_late $late
    }
  }
  if {$best eq ""} {
    break
  }
  # As above, a bridge that leaves the net above it too slow is undone.
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm X] getNet]
  set load [lindex [clock_loads $output] 0]
  $load disconnect
  $load connect $input
  set slew [worst_load_slew $input]
  if {$slew > $top_bridge_max_slew} {
    $load disconnect
    $load connect $output
    dict set kept_links [$best getName] 1
    puts [format "clock: link %s kept, bridged it would leave %.3f ns of slew" [$best getName] $slew]
    continue
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output
  incr bridged
}
detailed_placement
puts "clock: $bridged links bridged ahead of registers outside the lanes"

# STREAM INPUT REGISTERS
# Port budgets count from the mean arrival, so a port register's offset from the mean moves its
# port's slack one for one. The shallower tree put the stream input registers up to 0.1 ns earlier
# against the mean than release 1.0 did, and their setup slack at ss was 0.07 ns there. Each leaf
# net that clocks stream input registers short of 1.0's offset gets one buffer ahead of them.
estimate_parasitics -placement
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match *sdlclkp* [get_property [$pin instance] ref_name]] && ![string match spare_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set sum 0.0
foreach pin $register_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $register_pins]}]
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_input_skid.*} [$inst getName]] && [$inst findITerm CLK] != "NULL"} {
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_property $pin arrival_max_rise] - $mean < $stream_in_offset} {
      dict lappend leaf_pins [[[$inst findITerm CLK] getNet] getName] $pin
    }
  }
}
dict for {net pins} $leaf_pins {
  insert_buffer -buffer_cell $stream_in_buffer -load_pins $pins -buffer_name stream_clock_delay \
    -net_name stream_clock_delay
}
detailed_placement
puts "clock: [dict size $leaf_pins] delay buffers ahead of stream input registers, mean [format %.3f $mean] ns"

# LANE RESET INTO THE LANE GATE
# The lane gate stays open while its lane is in reset, so its enable reads the lane reset, which
# leaves the region's stage flop late in the tree and reached the gate, early in the tree, at the
# end of a branch of the reset's buffer tree (R19). A buffer from the root of that tree was taken
# back into it by the repairs. The enable's pin there reads a copy of the reset's OR gate beside
# the stage flop instead, on a net of its own.
proc buffer_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

proc behind_buffers {net root} {
  while {$net ne ""} {
    if {$net eq $root} {
      return 1
    }
    set net [buffer_driver $net]
  }
  return 0
}

set reset_feeds 0
foreach gate $outer_gates {
  regexp {^(.*)\.u_lane\.u_clock_gate\.u_gate$} [$gate getName] -> lane
  set stage [$block findInst "$lane.u_reset_stage.stage_q\$_DFF_PP0_"]
  if {$stage eq "NULL"} {
    error "no reset stage flop for [$gate getName]"
  }
  set root ""
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__or2_} [[$inst getMaster] getName]]} {
      set root [[$inst findITerm X] getNet]
      set root_gate $inst
    }
  }
  if {$root eq ""} {
    error "no reset root after [$stage getName]"
  }
  set found ""
  set front [list [$gate findITerm GATE]]
  for {set level 0} {$level < 6 && $found eq ""} {incr level} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net ne $root && [behind_buffers $net $root]} {
        set found $pin
        break
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  if {$found eq ""} {
    puts "clock: the enable of [$gate getName] reads its lane reset directly"
    continue
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $reset_copy_gate] "${lane}_reset_copy"]
  set net [odb::dbNet_create $block "${lane}_reset_copy_net"]
  foreach input {A B} {
    [$copy findITerm $input] connect [[$root_gate findITerm $input] getNet]
  }
  [$copy findITerm X] connect $net
  $found disconnect
  $found connect $net
  $copy setLocation {*}[$stage getLocation]
  $copy setPlacementStatus PLACED
  incr reset_feeds
}
detailed_placement
puts "clock: $reset_feeds lane gate enables fed from the root of their lane reset"

# SPARE FLOPS
# Each spare flop hangs on the leaf of the lane clock, or of the ungated clock, whose register pin
# lies nearest, and is held from then on. Group gates open for their own registers only, so their
# leaves are passed over.
set leaf_pins {}
set front [list $root_net]
foreach gate $outer_gates {
  lappend front [[$gate findITerm GCLK] getNet]
}
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
      lappend front [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_pins [list $x $y $net]
    }
  }
}
# A flop that no such leaf within spare_leaf_reach can take goes, since a longer wire would draw the
# leaf past the clock pin slew limit or need a clock buffer of its own. Its scan link is bridged, and
# its unit's tie cell stays.
proc remove_spare_flop {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set nets [list [$output getName]]
  set freed {}
  foreach pin {D RESET_B} {
    set net [[$inst findITerm $pin] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend freed [[$iterm getInst] getName]
      }
    }
    lappend nets [$net getName]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  # A tie net left with its driver alone goes. The unit's tie cell stays, held again.
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
  foreach name [lsort -unique $freed] {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      $cell setDoNotTouch 1
    }
  }
}

set spare_flops {}
set farthest 0.0
set removed 0
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend candidates $inst
  }
}
proc leaf_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# A leaf takes a spare flop only if its clock pins stay within spare_leaf_max_slew on the
# estimates. Hung on the nearest leaf alone, they took eight register pins to 157 ps at tt.
foreach inst $candidates {
  set clock [$inst findITerm CLK]
  lassign [$clock getAvgXY] found x y
  set nearest [dict create]
  foreach pin $leaf_pins {
    lassign $pin px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set name [$net getName]
    if {$distance <= [dbu $spare_leaf_reach] && (![dict exists $nearest $name] || $distance < [dict get $nearest $name])} {
      dict set nearest $name $distance
    }
  }
  set hung 0
  foreach {name distance} [lsort -stride 2 -index 1 -integer [dict get $nearest]] {
    set leaf [$block findNet $name]
    $clock connect $leaf
    estimate_parasitics -placement
    if {[leaf_slew $leaf] <= $spare_leaf_max_slew} {
      set farthest [expr {max($farthest, [um $distance])}]
      set hung 1
      break
    }
    $clock disconnect
  }
  if {!$hung} {
    remove_spare_flop $inst
    incr removed
    continue
  }
  lappend spare_flops [$inst getName]
}
set_dont_touch [get_cells $spare_flops]
estimate_parasitics -placement
set worst 0.0
foreach name $spare_flops {
  set worst [expr {max($worst, [get_property [get_pins $name/CLK] slew_max])}]
}
puts [format "clock: %d spare flops on lane and ungated leaves, at most %.0f um from a register of the leaf, clock slew up to %.3f ns, held; %d removed" \
  [llength $spare_flops] $farthest $worst $removed]

# TIMING REPAIR
# The repairs here and after global routing keep the routed repair's margin, which could not win it
# back on crowded wires, on the enables of the lane gates among others.
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10
report_design_area

# PORT PATHS
# Input and output paths at both corners, and the removal of the reset stages, which move with the
# port registers' and the reset flops' arrival against the mean.
report_checks -from [all_inputs] -path_delay max -format end -group_path_count 5
report_checks -from [all_inputs] -path_delay min -format end -group_path_count 5
report_checks -to [all_outputs] -path_delay max -format end -group_path_count 5
report_checks -to [all_outputs] -path_delay min -format end -group_path_count 5
report_checks -to [get_pins -hierarchical */RESET_B] -path_delay min -format end -group_path_count 5

# LANE GATE ENABLES
# A lane gate high in the tree shortens its enable path by as much as it gains, so each gate's enable
# slack is listed with its own clock arrival and that of the register that launches the worst path.
foreach gate [get_cells -hierarchical *u_clock_gate.u_gate] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set path [find_timing_paths -to $enable -path_delay max]
  set start [get_property $path startpoint]
  set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
  set launch_arrival [expr {[llength $launch] ? [get_property $launch arrival_max_rise] : 0.0}]
  puts [format "clock: lane gate %s, enable slack %.3f ns, gate clock %.3f ns, launch %s at %.3f ns" \
    [get_full_name $gate] [get_property $path slack] [get_property $clock arrival_max_rise] \
    [get_full_name $start] $launch_arrival]
}

# CLOCK ARRIVALS
# One line for each clock pin, late at the slow corner and early at the fast one, for the insertion
# and skew report. Registers that the
# stream and coefficient ports reach, or that reach them, are marked as port registers.
set port_registers {}
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set data_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast s_axis_tready irq err_flags[*]}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
    dict set port_registers [get_full_name $inst] 1
  }
}
set arrivals [open $results/4_cts_clock.tsv w]
puts $arrivals "pin\tcell\tarrival_ns\tport\tarrival_fast_ns"
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
  set inst [get_full_name [$pin instance]]
  set port [dict exists $port_registers $inst]
  puts $arrivals "[get_full_name $pin]\t[get_property [$pin instance] ref_name]\t[get_property $pin arrival_max_rise]\t$port\t[get_property $pin arrival_min_rise]"
}
close $arrivals

write_stage 4_cts
