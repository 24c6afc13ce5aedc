# Power of the tree stage's layout at tt, on placement estimates, with the activity of a
# sign-off run: the whole block without macros, and the clock network (cells that drive a clock).
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set views $::env(FLOW_VIEWS)
read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $views/sky130_fd_sc_hd.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $views/$master.lef
  read_liberty $views/${master}_TT_1p8V_25C.lib
}
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_def $::env(SPARE_DEF)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $::env(SPARE_ACTIVITY)

set total 0.0
set clock 0.0
set spare 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" || [get_property $inst is_macro]} {
    continue
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  if {[string match spare_* [get_full_name $inst]]} {
    set spare [expr {$spare + $power}]
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      set clock [expr {$clock + $power}]
      break
    }
  }
}
puts [format "spare power: cells %.3f mW, clock network %.3f mW, spare cells %.3f mW" \
  [expr {$total * 1e3}] [expr {$clock * 1e3}] [expr {$spare * 1e3}]]
