source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. metal held_wiring.tcl]

# Pin access of every spare on the routed base. In a scratch session the spares of each island are
# chained, each gate's output to every data input of the next cell, and only those nets are routed
# with the rest held. A pin that the base's wiring has closed leaves its net open or in violation.
read_db $::env(ACCESS_BASE)
set block [ord::get_db_block]
set out $::env(ACCESS_OUT)

set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> island slot kind] && $kind ne "tie"} {
    dict lappend islands $island $inst
  }
}

proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A planted blockage over one spare checks that a closed pin fails the check.
if {[info exists ::env(ACCESS_PLANT)]} {
  set victim [$block findInst $::env(ACCESS_PLANT)]
  set box [$victim getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts "spare access: met1 blockage planted over [$victim getName]"
}

set probes [dict create]
set pins 0
dict for {island cells} $islands {
  set drivers {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        lappend drivers $iterm
      }
    }
  }
  set index 0
  foreach inst $cells {
    set driver [lindex $drivers [expr {($index + 1) % [llength $drivers]}]]
    if {[[$driver getInst] getName] eq [$inst getName]} {
      set driver [lindex $drivers [expr {($index + 2) % [llength $drivers]}]]
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block probe_${island}_$index]
      [$driver getInst] setDoNotTouch 0
      $driver connect $net
      dict set probes [$net getName] $island
      incr pins
    }
    foreach iterm [data_inputs $inst] {
      set old [$iterm getNet]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        foreach tie [$old getITerms] {
          [$tie getInst] setDoNotTouch 0
        }
        $iterm disconnect
        if {[llength [$old getITerms]] == 1} {
          odb::dbNet_destroy $old
        }
      }
      $iterm connect $net
      incr pins
    }
    incr index
  }
}
puts "spare access: [dict size $probes] probe nets on $pins spare pins in [dict size $islands] islands"

puts "spare access: [hold_as_special $probes] nets held as special wiring"
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -output_drc $out/spare_access_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter $drt_iterations

# REPORT
set open {}
dict for {name island} $probes {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
set violations [expr {[file exists $out/spare_access_drc.rpt] ? [llength [regexp -all -inline {violation type} [read [open $out/spare_access_drc.rpt]]]] : -1}]
set report [open $out/spare_access.txt w]
puts $report "islands [dict size $islands]"
puts $report "probe_nets [dict size $probes]"
puts $report "spare_pins $pins"
puts $report "open_nets [llength $open]"
puts $report "violations $violations"
foreach name $open {
  puts $report "open $name"
}
close $report
puts "spare access: [llength $open] probe nets left open, $violations routing violations"
if {[llength $open] > 0 || $violations != 0} {
  error "spare access: a spare pin cannot be reached on the routed base"
}
