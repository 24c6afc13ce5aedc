# DIODES FOR THE OPEN ANTENNA CHECK
# Sourced by flow/6_final.tcl on the routed database. This router's antenna check and OpenROAD's
# read some nets into SRAM input pins differently: in run R09 one net stood at 937.6 against the
# met4 side-area ratio of 400 in OpenROAD's reading, where the router counted the driver's
# diffusion and read 259 against 2778. Each round writes the DEF, has OpenROAD check it
# (flow/antenna_check.tcl), mends every pin that its report names, routes those nets again and
# checks once more, up to antenna_rounds times. A standard cell's pin gets a diode beside it. An
# SRAM pin gets a buffer beside it, so that its own net is short: on such pins OpenROAD counted
# no diffusion, neither the driver's nor that of three diodes on the same net (R11). The nets that
# still break a ratio are printed, and sign-off judges them.

proc open_antenna_report {round} {
  set def $::results/6_final_antenna_$round.def
  set report $::results/6_final_open_antenna_$round.rpt
  set log $::results/logs/6_final_open_antenna_$round.log
  file delete -force $report
  write_def $def
  set script [file join $::flow_dir antenna_check.tcl]
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_REPORT) $report
  if {[catch {exec openroad -no_splash -exit $script >& $log} message]} {
    error "the open antenna check failed in round $round ($message); see $log"
  }
  file delete $def
  set text [read [set handle [open $log]]]
  close $handle
  if {![regexp {open antenna check: ([0-9]+) violations} $text -> count]} {
    error "the open antenna check gave no count in round $round; see $log"
  }
  if {![regexp {Found ([0-9]+) net violations} $text -> net_count]} {
    error "the open antenna check gave no net count in round $round; see $log"
  }
  set pins [antenna_report_pins $report]
  set nets [lsort -unique [lmap pair $pins { lindex $pair 0 }]]
  if {[llength $nets] != $net_count} {
    error "the open antenna report of round $round names [llength $nets] nets with violations, its log $net_count"
  }
  return $pins
}

# Pairs of net and pin (instance/terminal) whose report block holds a violation.
proc antenna_report_pins {report} {
  set pins {}
  if {![file exists $report]} {
    error "no antenna report $report"
  }
  set handle [open $report]
  set net ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin: +(\S+) \(} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $handle
        error "violation outside a net and pin in $report: $line"
      }
      lappend pins [list $net $pin]
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc mend_antenna_pins {pins round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_master]
  set buffer_master [[ord::get_db] findMaster $::antenna_buffer]
  set buffered 0
  set nets {}
  set added {}
  set index 0
  foreach pair $pins {
    lassign $pair net_name pin_name
    set net [$block findNet $net_name]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "the open antenna report names $net_name / $pin_name, which the design does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock] && [lsearch -exact $::antenna_buffered $pin_name] < 0} {
      set cell [odb::dbInst_create $block $buffer_master antenna_buffer_${round}_$index]
      set short [odb::dbNet_create $block antenna_net_${round}_$index]
      $iterm disconnect
      $iterm connect $short
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $short
      lappend nets $short
      lappend ::antenna_buffered $pin_name
      incr buffered
    } else {
      set cell [odb::dbInst_create $block $master antenna_diode_${round}_$index]
      [$cell findITerm DIODE] connect $net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend added $cell
    lappend nets $net
    incr index
  }
  global_connect
  # Only the new cells move: the others keep their places and their routes.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/6_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter $::drt_iterations -verbose 1
  puts "open antenna check: round $round put [expr {[llength $added] - $buffered}] diodes and $buffered buffers beside [llength $pins] pins"
}

set antenna_buffered {}
set pins [open_antenna_report 0]
for {set round 1} {$round <= $antenna_rounds && [llength $pins] > 0} {incr round} {
  mend_antenna_pins $pins $round
  set pins [open_antenna_report $round]
}
puts "open antenna check: [llength $pins] pins over a ratio after the last round"
foreach pair $pins {
  puts "  [lindex $pair 0] at [lindex $pair 1]"
}
