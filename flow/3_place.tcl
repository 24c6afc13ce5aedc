source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
source $results/floorplan.tcl

# CHANNEL BLOCKAGES
# The openings between list banks are the mouths of the south gaps. Cells there would take the
# tracks that the gap's traffic needs, so the global placer keeps out and only legalization may
# use them.
for {set column 1} {$column < $lane_count} {incr column} {
  set west [expr {[lindex $macro_rows [expr {$column - 1}] 4] + $list_w}]
  set east [lindex $macro_rows $column 4]
  create_blockage -region [list $west $band_y0 $east [expr {$list_y + $list_h}]] -soft
}

# The rows in the strip under each list bank are kept for the buffers of its read data.
foreach row $macro_rows {
  set list_x [lindex $row 4]
  create_blockage -region [list $list_x $band_y0 [expr {$list_x + $list_w}] $list_y] -soft
}

set_placement_padding -global -left $place_padding -right $place_padding
set_placement_padding -masters $padded_masters -left 1 -right 1

# GLOBAL PLACEMENT
# The placer counts the padding that legalization keeps beside each cell, and its routability
# mode may raise the density to place_max_density only. Without both, the gaps between the banks
# filled to 95% before padding, and legalization took cells up to 790 um away, which made the
# 9 ns of placed negative slack.
set padding [list -pad_left $place_padding -pad_right $place_padding]
global_placement -skip_io -density $place_density {*}$padding
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -corner_avoidance 0
global_placement -timing_driven -routability_driven -density $place_density {*}$padding \
  -routability_max_density $place_max_density

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
# Every port, the scan outputs' AND gates included, gets a buffer of its own at its pin.
buffer_ports

# TIE CELLS
# Synthesis leaves one tie cell for each level, and its nets crossed the die to the reset stages'
# data pins through repair buffers. Sign-off read up to 1.4 ns of slew there, while the router's
# timer gives a constant net none. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 2

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# The decoder loop and the bit buffers missed by up to 9 ns on the placement before any repair,
# the paths of the slowest lane sized for far shorter wires. Repaired here, the placed timing is
# judged as it stands, and the tree stage starts near its target.
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
spare_reach

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10
report_design_area

write_stage 3_place

# SPARE FLOP CLOCKS IN THE PLACED DEF
# The placed DEF, which the early and floorplan checks read, has the spare flops on the clock
# port's net, so that it holds no unclocked register and the scan inputs behind them are timed.
# The stage's database keeps their clock pins open, so that the tree builder never sees them; the
# tree stage hangs them on its leaves. Connected in the database and taken off again before the
# tree was built, they changed the tree builder's result (R23, trials x10 and x11).
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
set hung 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    [$inst findITerm CLK] connect $clock_port_net
    incr hung
  }
}
puts "spare cells: $hung spare flops on [$clock_port_net getName] in the placed DEF only"
write_def $results/3_place.def
