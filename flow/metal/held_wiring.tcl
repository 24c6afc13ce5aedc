# Routed among regular wires, the router moves neighbouring nets and clock trunks, whatever is
# fixed or held. A scratch session that routes a few nets on a routed database first turns every
# other routed net into special wiring, shape for shape, which the router leaves alone.
proc hold_as_special {routed} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# Special wiring of held nets cannot always be written as DEF paths, and the scratch session's
# DEF is read for the routed nets alone, so the held wiring goes before it is written.
proc drop_held {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
}
