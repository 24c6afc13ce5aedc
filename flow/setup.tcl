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

proc load_stage {name {tree_built 0}} {
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  wire_values
}

proc wire_values {} {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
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

proc write_stage {name} {
  write_db $::results/$name.odb
}
