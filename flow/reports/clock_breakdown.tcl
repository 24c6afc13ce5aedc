source [file join [file dirname [info script]] .. settings.tcl]

set out $::env(CLOCK_OUT)
file mkdir $out

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}

set corners {ss tt ff}
set corner_libs [dict create ss $lib_slow ff $lib_fast \
  tt $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner $::env(FLOW_VIEWS)/${master}_TT_1p8V_25C.lib
  }
}

# DESIGN
# The constraints are read without the built tree, so that the port delays skip the mean arrival
# that this script measures. Port delays do not change a clock arrival.
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [get_clocks clk]

# PARASITICS
# CLOCK_SPEFS pairs corners with SPEF files. A corner without one is extracted here with the
# kit's rules for it, and the cuts take the flow's resistances.
set spefs [dict create {*}[string map {= " "} $::env(CLOCK_SPEFS)]]
set corner_rules [dict create ss $rc_rules_max ff $rc_rules_min \
  tt $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach corner $corners {
  if {![dict exists $spefs $corner]} {
    extract_parasitics -ext_model_file [dict get $corner_rules $corner]
    write_spef $out/$corner.spef
    dict set spefs $corner $out/$corner.spef
  }
}
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}

foreach corner $corners {
  report_clock_latency -scenes $corner -digits 3
}

# Arrival of the rising clock edge, midway between the early and the late path, as the port
# budgets take it. Past an inverter the pin sees it falling.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set number {[-0-9.e]+}
  if {![regexp "\\(clk \\^\\) r ($number):($number)" $text -> early late] &&
      ![regexp "\\(clk \\^\\) r ---:--- f ($number):($number)" $text -> early late]} {
    error "no arrival of the rising clock edge at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# REGISTER SINKS
# Macro clock pins and clock gates are left out, as the port budgets leave them out.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match *sdlclkp* [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks $pin
}

set port_registers {}
set data_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set data_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast s_axis_tready irq err_flags[*]}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to $data_outputs -startpoints_only -flat]] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set times {}
foreach corner $corners {
  foreach pin $sinks {
    dict set times $corner [get_full_name $pin] [arrival $pin $corner]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK PATHS
# The path of a sink is walked back through the driver of each net to the clk port. A cell is
# entered at its clock input, CLK on a clock gate and A on a buffer.
proc clock_path {sink} {
  set cells {}
  set pin $sink
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $input] == 0} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    set cells [linsert $cells 0 [list $cell $input $driver]]
    set pin $input
  }
  if {[get_full_name [get_ports -quiet -of_objects $net]] ne "clk"} {
    error "the clock path of [get_full_name $sink] does not start at the clk port"
  }
  return $cells
}

proc centre {name} {
  set block [ord::get_db_block]
  if {$name eq "clk"} {
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  } else {
    set box [[$block findInst $name] getBBox]
  }
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Stage of each cell on the path. A wire counts with the cell that drives it, and the wire from
# the clk port with the port's driver of the constraints.
proc stages {cells} {
  set gates {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {[get_property [lindex $cells $i 0] is_clock_gate]} {
      lappend gates $i
    }
  }
  set last [expr {[llength $cells] - 1}]
  set result {}
  for {set i 0} {$i <= $last} {incr i} {
    if {[llength $gates] == 0} {
      lappend result [expr {$i == $last ? "leaf" : "trunk"}]
    } elseif {$i < [lindex $gates 0]} {
      lappend result trunk
    } elseif {$i in $gates} {
      lappend result gate
    } elseif {$i < [lindex $gates end]} {
      lappend result between
    } else {
      lappend result leaf
    }
  }
  return $result
}

set stage_names {port "port to first repeater" trunk "trunk repeaters" gate "clock gates" between "between clock gates"
  leaf "leaf to the register"}

proc breakdown {table label sink} {
  global corners stage_names
  set cells [clock_path $sink]
  set kinds [stages $cells]
  set sink_name [get_full_name $sink]
  set sink_cell [get_full_name [get_cells -of_objects $sink]]

  # Net and cell delay of each stage at each corner
  set delays {}
  set counts [dict create port 0 trunk 0 gate 0 between 0 leaf 0]
  foreach corner $corners {
    foreach kind [dict keys $stage_names] {
      dict set delays $corner $kind {0.0 0.0}
    }
    set port_time [arrival [get_ports clk] $corner]
    dict set delays $corner port [list 0.0 $port_time]
    set previous_kind port
    set previous_time $port_time
    foreach entry $cells kind $kinds {
      lassign $entry cell input output
      set in_time [arrival $input $corner]
      set out_time [arrival $output $corner]
      lassign [dict get $delays $corner $previous_kind] net_delay cell_delay
      dict set delays $corner $previous_kind [list [expr {$net_delay + $in_time - $previous_time}] $cell_delay]
      lassign [dict get $delays $corner $kind] net_delay cell_delay
      dict set delays $corner $kind [list $net_delay [expr {$cell_delay + $out_time - $in_time}]]
      set previous_kind $kind
      set previous_time $out_time
    }
    set sink_time [arrival $sink $corner]
    lassign [dict get $delays $corner $previous_kind] net_delay cell_delay
    dict set delays $corner $previous_kind [list [expr {$net_delay + $sink_time - $previous_time}] $cell_delay]
    dict set delays $corner total $sink_time
  }
  foreach kind $kinds {
    dict incr counts $kind
  }

  # Placement of the path
  set places [list [centre clk]]
  foreach entry $cells {
    lappend places [centre [get_full_name [lindex $entry 0]]]
  }
  lappend places [centre $sink_cell]
  set hops 0.0
  for {set i 1} {$i < [llength $places]} {incr i} {
    set hops [expr {$hops + [distance [lindex $places [expr {$i - 1}]] [lindex $places $i]]}]
  }
  lassign [lindex $places end] x y

  puts $table ""
  puts $table "$label register: $sink_cell"
  puts $table [format "at (%.1f, %.1f) um, %.0f um from the clk pin in x and y, %.0f um along the path, %d cells" \
    $x $y [distance [lindex $places 0] [lindex $places end]] $hops [llength $cells]]
  puts $table ""
  set rule "======================  =====  ======  ======  ======  ======  ======  ======"
  puts $table $rule
  puts $table "stage                   cells  ss net  ss cell tt net  tt cell ff net  ff cell"
  puts $table $rule
  foreach kind [dict keys $stage_names] {
    set row [format "%-22s  %5s" [dict get $stage_names $kind] [expr {$kind eq "port" ? "-" : [dict get $counts $kind]}]]
    foreach corner $corners {
      lassign [dict get $delays $corner $kind] net_delay cell_delay
      append row [format "  %6.3f  %6.3f" $net_delay $cell_delay]
    }
    puts $table $row
  }
  set row [format "%-22s  %5d" "arrival (net + cell)" [llength $cells]]
  foreach corner $corners {
    append row [format "  %14.3f" [dict get $delays $corner total]]
  }
  puts $table $row
  puts $table $rule

  # Cells of the path
  puts $table ""
  set rule "====  ========  ==========  ========  ========  ========  =======  ========================================"
  puts $table $rule
  puts $table "step  stage     cell        x (um)    y (um)    hop (um)  ss (ns)  instance"
  puts $table $rule
  set place [lindex $places 0]
  puts $table [format "%4d  %-8s  %-10s  %8.1f  %8.1f  %8s  %7.3f  %s" 0 port - {*}$place - [arrival [get_ports clk] ss] clk]
  set step 0
  foreach entry $cells kind $kinds {
    incr step
    set next [lindex $places $step]
    lassign $entry cell input output
    puts $table [format "%4d  %-8s  %-10s  %8.1f  %8.1f  %8.0f  %7.3f  %s" $step $kind \
      [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]] {*}$next [distance $place $next] \
      [arrival $output ss] [get_full_name $cell]]
    set place $next
  }
  set next [lindex $places end]
  puts $table [format "%4d  %-8s  %-10s  %8.1f  %8.1f  %8.0f  %7.3f  %s" [incr step] register \
    [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells -of_objects $sink] ref_name]] {*}$next \
    [distance $place $next] [arrival $sink ss] $sink_cell]
  puts $table $rule
}

# REPORT
set table [open $out/clock_breakdown.txt w]
puts $table "Clock arrival at the register clock pins, midway between early and late, func mode"
puts $table ""
set rule "======  =========  =========  =========  =========  =========  =========  ========================"
puts $table $rule
puts $table "corner  registers  mean (ns)  first      last       port       port mean  parasitics"
puts $table "                              (ns)       (ns)       registers  (ns)"
puts $table $rule
foreach corner $corners {
  set values [dict values [dict get $times $corner]]
  set ports {}
  foreach pin $sinks {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports [dict get $times $corner [get_full_name $pin]]
    }
  }
  puts $table [format "%-6s  %9d  %9.3f  %9.3f  %9.3f  %9d  %9.3f  %s" $corner [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $ports] [mean $ports] \
    [file tail [dict get $spefs $corner]]]
}
puts $table $rule

# The latest and the earliest register are those of the slow corner.
set order [lsort -real -stride 2 -index 1 [dict get $times ss]]
set earliest [get_pins [lindex $order 0]]
set latest [get_pins [lindex $order end-1]]
breakdown $table Latest $latest
breakdown $table Earliest $earliest
close $table
puts "clock: make-up of the insertion delay in $out/clock_breakdown.txt"
