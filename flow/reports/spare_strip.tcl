source [file join [file dirname [info script]] .. setup.tcl]

# The placement of the place stage without its spare cells, for the tree stage run beside the
# real one. Each spare flop's scan link is bridged, so the chains stay whole.
read_db $::env(SPARE_PLACE)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set scan [$inst findITerm SCD]
  if {$scan ne "NULL"} {
    set input [$scan getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      error "spare flop [$inst getName] drives port [$bterm getName]"
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]] || ($scan ne "NULL" && $net eq [[$inst findITerm Q] getNet])} {
      lappend nets $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr removed
}
puts "spare cost: $removed spare and tie cells removed"
write_db $::env(FLOW_RESULTS)/3_place.odb
