# OPEN ANTENNA CHECK
# Run by OpenROAD on a routed DEF, with the kit's technology and cell LEFs and the macros' run-time
# LEFs, which carry the SRAM pins' gate area. Writes the antenna report that flow/antenna_diodes.tcl
# reads. Called from flow/6_final.tcl with ANTENNA_DEF and ANTENNA_REPORT set.
source [file join [file dirname [info script]] settings.tcl]

foreach name {ANTENNA_DEF ANTENNA_REPORT FLOW_VIEWS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_lef $tech_lef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $macro_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "open antenna check: $count violations"
