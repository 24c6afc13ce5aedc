source [file join [file dirname [info script]] .. setup.tcl]

# GLOBAL-ROUTE USAGE OF THE FINAL DATABASE
# The final base database, with every repair cell, diode and spare, is global routed in this
# session with the route stage's layers and adjustments, and nothing is written back. One line for
# each routing tile and signal layer with its capacity and usage, for flow/channel_map.py.
load_stage 6_final 1

# The global router skips every net that already has wires, so the signal wires are taken off
# first. The guides of the stage's last global route go too, so that a skipped net has none.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# STOP ON UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
if {$unrouted} {
  error "channel usage: $unrouted nets have no global route"
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set usage_file [open $::env(USAGE_TABLE) w]
puts $usage_file "layer\tx0\ty0\tx1\ty1\tcapacity\tusage"
foreach layer_name {met1 met2 met3 met4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [um [lindex $grid_x $i]]
    set x1 [um [lindex $grid_x [expr {$i + 1}]]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      puts $usage_file [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%d" $layer_name $x0 \
        [um [lindex $grid_y $j]] $x1 [um [lindex $grid_y [expr {$j + 1}]]] \
        [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]]
    }
  }
}
close $usage_file
puts "channel usage: [expr {([llength $grid_x] - 1) * ([llength $grid_y] - 1)}] tiles on 4 layers written"
