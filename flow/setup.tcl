source [file join [file dirname [info script]] settings.tcl]

set views $::env(FLOW_VIEWS)
set results $::env(FLOW_RESULTS)
file mkdir $results

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $views/$master.lef
}

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner fast $lib_fast
foreach master $macro_masters {
  read_liberty -corner slow $views/${master}_TT_1p8V_25C.lib
  read_liberty -corner fast $views/${master}_TT_1p8V_25C.lib
}

# The flow times both modes at once with the test controls free. Sign-off holds them constant
# in each mode, so their setup paths exist only here. Left in, they reach the clock gates'
# enables late and set the worst slack, and the repairs give up before the real paths.
# Once the tree is built the constraints pick the register nearest the mean clock arrival as they
# are read, so the wires are estimated first. Read without them, a lane fed over a long wire looked
# early and a register 1 ns from the mean was picked (R21). A stage may extract the routed wires
# before it reads them (extract 1).
proc read_constraints {{extract 0}} {
  if {$extract} {
    extract_parasitics -ext_model_file $::rc_rules_max
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::env(FLOW_SDC)
  set_false_path -setup -from [get_ports $::constant_test_ports]
}

proc load_stage {name {tree_built 0}} {
  read_db $::results/$name.odb
  set_placement_padding -masters $::padded_masters -left 1 -right 1
  set ::clock_tree_built $tree_built
  wire_values
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Estimates follow the extraction rules of the slow corner, and the cuts take the kit's
# resistances, so that repairs see the wires as the routed extraction will.
proc wire_values {} {
  set_extraction_rules_file $::rc_rules_max
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set_dont_use $::dont_use
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid {direction nearest}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $grid / 0.005) * 0.005}]
}

# Timing on extracted wires, max rules at the slow corner and min rules at the fast one.
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::rc_rules_max
  write_spef $::results/${name}_slow.spef
  extract_parasitics -ext_model_file $::rc_rules_min
  write_spef $::results/${name}_fast.spef
  read_spef -corner slow $::results/${name}_slow.spef
  read_spef -corner fast $::results/${name}_fast.spef
}

# Steps that only the router has stand in the tool folder, one file a step, which the make include
# names in FLOW_TOOL_STEPS. They run at the top level, with the settings in view.
proc router_step {name} {
  if {![info exists ::env(FLOW_TOOL_STEPS)]} {
    error "FLOW_TOOL_STEPS is not set, so the router step $name cannot run"
  }
  uplevel #0 [list source [file join $::env(FLOW_TOOL_STEPS) $name.tcl]]
}

proc write_stage {name} {
  write_db $::results/$name.odb
}
