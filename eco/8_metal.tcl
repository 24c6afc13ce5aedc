source [file join [file dirname [info script]] .. flow setup.tcl]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# BASE DATABASE
# The routed base database is the start. No cell is added, removed, moved or resized: the change
# reconnects spare cells of one island, and only the nets that it touches are routed again.
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
source $::env(METAL_PATCH)

proc stop {message} {
  puts "metal change: $message"
  error "metal change: $message"
}

# REGISTERS
# Registers go by their synthesized names without the kind of flop, brackets unescaped.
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
    stop "the base database has no register $name"
  }
  return [dict get $::registers $name]
}

# CHANGED REGISTERS
# The equivalence run of the base and patched netlists names the registers whose next state
# changes. The patch must drive the D pins of exactly those.
set found [lsort [split [string trim [read [open $::env(METAL_REGISTERS)]]] \n]]
set driven {}
foreach {name kind inputs target} $metal_gates {
  if {$target ne ""} {
    lappend driven $target
  }
}
if {[lsort $driven] ne $found} {
  stop "the patch drives [lsort $driven], but the next state changes at $found"
}
if {[lsort $metal_registers] ne $found} {
  stop "the patch names [lsort $metal_registers], but the next state changes at $found"
}
puts "metal change: next state changes at [llength $found] registers: [join $found {, }]"

# SPARES
# A spare is free while its output is open, or, for a flop, while its D pin is tied.
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> island slot kind] || $kind eq "tie"} {
    continue
  }
  dict lappend islands $island $inst
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  set data [$inst findITerm D]
  if {$data ne "NULL" && ![string match spare_* [[$data getNet] getName]]} {
    return 0
  }
  set diode [$inst findITerm DIODE]
  if {$diode ne "NULL" && [$diode getNet] ne "NULL"} {
    return 0
  }
  return 1
}

proc kind_of {inst} {
  regexp {_([a-z0-9]+)$} [$inst getName] -> kind
  return $kind
}

# ANCHOR
# The island nearest to the registers that the patch reads and drives takes the whole patch.
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
set needed [dict create]
foreach {name kind inputs target} $metal_gates {
  if {$kind eq "sdfrtp"} {
    stop "$name asks for a spare flop, and this stage maps gates and diodes only"
  }
  dict incr needed $kind
  foreach {pin source} $inputs {
    if {[regexp {^[qd]:(.*)$} $source -> reg]} {
      lassign [[register $reg] getLocation] x y
      set anchor_x [expr {$anchor_x + $x}]
      set anchor_y [expr {$anchor_y + $y}]
      incr anchors
    }
  }
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]

set choices {}
dict for {island cells} $islands {
  set sum_x 0.0
  set sum_y 0.0
  set free [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[free_spare $inst]} {
      dict lappend free [kind_of $inst] $inst
    }
  }
  set distance [um [expr {abs($sum_x / [llength $cells] - $anchor_x) + abs($sum_y / [llength $cells] - $anchor_y)}]]
  lappend choices [list $distance $island $free]
}
set choices [lsort -real -index 0 $choices]

set chosen ""
foreach choice $choices {
  lassign $choice distance island free
  if {$distance > $spare_reach} {
    break
  }
  set enough 1
  dict for {kind count} $needed {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
      set enough 0
    }
  }
  if {$enough} {
    set chosen $choice
    break
  }
}
if {$chosen eq ""} {
  lassign [lindex $choices 0] distance island free
  set have {}
  dict for {kind count} $needed {
    lappend have "$count $kind ([expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}] free in $island)"
  }
  stop [format "no island within %.0f um of (%.0f, %.0f) has the spares for the patch: %s; the nearest island is %s at %.0f um" \
    $spare_reach [um $anchor_x] [um $anchor_y] [join $have {, }] $island $distance]
}
lassign $chosen distance island free
puts [format "metal change: island %s, %.0f um from the registers of the patch" $island $distance]

# CONNECTIONS
# Each gate takes a free spare of its kind, the nearest to the registers first. Its inputs leave
# their tie nets, its output drives a new net, and a target register's D pin moves to that net.
set touched {}
set created {}
set spares [dict create]
foreach {name kind inputs target} $metal_gates {
  set pool {}
  foreach inst [dict get $free $kind] {
    if {![dict exists $spares used [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend pool [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $inst]
    }
  }
  set inst [lindex [lsort -real -index 0 $pool] 0 1]
  dict set spares used [$inst getName] 1
  dict set spares $name $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "Q"} {
      set net [odb::dbNet_create $block metal_$name]
      lappend created metal_$name
      $iterm connect $net
    }
  }
}

proc source_net {source} {
  if {[regexp {^q:(.*)$} $source -> reg]} {
    return [[[register $reg] findITerm Q] getNet]
  }
  if {[regexp {^d:(.*)$} $source -> reg]} {
    if {![dict exists $::base_d $reg]} {
      dict set ::base_d $reg [[[register $reg] findITerm D] getNet]
    }
    return [dict get $::base_d $reg]
  }
  set net [$::block findNet metal_$source]
  if {$net eq "NULL"} {
    stop "the patch reads $source, which is no gate of it"
  }
  return $net
}

set base_d [dict create]
foreach {name kind inputs target} $metal_gates {
  if {$target ne ""} {
    source_net d:$target
  }
}
foreach {name kind inputs target} $metal_gates {
  set inst [dict get $spares $name]
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop "[$inst getName] has no pin $pin"
    }
    set net [source_net $source]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      lappend touched [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
  }
  if {$target ne ""} {
    set iterm [[register $target] findITerm D]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet metal_$name]
  }
  $inst setDoNotTouch 1
  puts "metal change: $name ($kind) on [$inst getName]"
}

# A tie net left without loads goes. Its tie cell stays where it is.
set removed {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
      $inst setDoNotTouch 1
    }
  }
}
set changed [lsort -unique [concat $touched $created]]
set kept {}
foreach name $changed {
  if {[lsearch -exact $removed $name] < 0} {
    lappend kept $name
  }
}
set list [open $::env(FLOW_RESULTS)/8_metal_nets.txt w]
puts $list [join $changed \n]
close $list
set list [open $::env(FLOW_RESULTS)/8_metal_routed.txt w]
puts $list [join $kept \n]
close $list
puts "metal change: [llength $changed] nets changed, [llength $created] new, [llength $removed] removed"

# OPEN DATABASE
# The changed nets lose their wires. Everything else is written as the base has it.
foreach name $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(FLOW_RESULTS)/8_metal_open.def

# SCRATCH ROUTE
# Only the changed nets' wires are taken from this session.
source [file join $flow_dir metal held_wiring.tcl]
set routed [dict create]
foreach name $kept {
  dict set routed $name 1
}
puts "metal change: [hold_as_special $routed] nets held as special wiring"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $::env(FLOW_RESULTS)/8_metal_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations -verbose 1
check_antennas -report_file $::env(FLOW_RESULTS)/8_metal_antenna.rpt

# A metal-only change cannot add a diode. A net over the antenna ratio takes a spare diode of the
# island, named in the patch as a gate of kind diode on that net.
foreach {report what} {8_metal_drc.rpt "routing violations" 8_metal_antenna.rpt "antenna violations"} {
  if {[file size $::env(FLOW_RESULTS)/$report] > 0} {
    stop "the changed nets have $what, listed in $report"
  }
}

drop_held
write_def $::env(FLOW_RESULTS)/8_metal_scratch.def
