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
    if {[$iterm isInputSignal]} {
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
  -balance_levels
report_cts -out_file $results/4_cts_tree.txt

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
      } elseif {[$master findMTerm SCD] != "NULL"} {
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

# TIMING REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp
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
