# Every flop of the kit has a mux-D twin of the same drive with the prefix "s". The twin has two
# more pins, so each flop is made anew under its own name with its nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin == "NULL"} {
    lappend missing [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

if {[llength $missing] > 0} {
  error "no scan twin for [lsort -unique $missing]"
}
puts "scan: $swapped flops swapped to mux-D scan flops"
