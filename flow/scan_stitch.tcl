# Chains are cut from the flops sorted west to east, in equal counts, so that chain i lies over
# scan_in[i] and scan_out[i].
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A net left with no load loses its driver, and so on back through buffers and ties.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == ""} {
    odb::dbNet_destroy $net
    return
  }

  # A tie cell may drive other nets from its second output, and then stays.
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other != "NULL" && $other != $net} {
      odb::dbNet_destroy $net
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

set start 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # SERPENTINE
  # The strip is cut into an even number of narrow columns, run north and south in turn, so that
  # neighbours in the chain are close and the chain ends at the south edge.
  set west [lindex $strip 0 0]
  set east [lindex $strip end 0]
  set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * [dbu $scan_column_width]))))}]
  set members [dict create]
  foreach entry $strip {
    set column [expr {min($columns - 1, int(double([lindex $entry 0] - $west) / max(1, $east - $west) * $columns))}]
    dict lappend members $column $entry
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $members $column]} {
      continue
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $members $column]] {
      lappend order [lindex $entry 2]
    }
  }

  # A chain must not end on the first stage of a synchronizer, which would then drive a port.
  set last [expr {[llength $order] - 1}]
  if {[regexp $sync_first_stage [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  # STITCH
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] != "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $inst]
  }

  # SCAN OUT
  # The RTL ties scan_out low. The port is cut from its tie and driven by an AND of scan_en and
  # the last flop, so it stays low in functional mode.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  if {$old_net != "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old_net
  }
  set gate [odb::dbInst_create $block [$db findMaster $scan_and] scan_out_gate_$chain]
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  [$gate findITerm A] connect $scan_en_net
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $out_net
  $bterm connect $out_net
  set pin_box [$bterm getBBox]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  lappend lengths [llength $order]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total flops in $scan_chains chains of $shortest to $longest"
if {$longest > $shortest * (1.0 + $scan_balance)} {
  error "scan chains differ by more than [expr {100 * $scan_balance}]%"
}
