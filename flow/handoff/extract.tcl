source [file join [file dirname [info script]] .. settings.tcl]

# PARASITICS FOR THE HAND-OFF VIEWS AND THE CLOCK MAKE-UP
# The router's own extraction read the mean register clock arrival 0.23 ns (3.3%) below sign-off
# at ss on the same layout, whatever its options, so the final layout's parasitics come from this
# extraction, which sign-off also runs, with the same rules and cut resistances. One corner a session.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $::env(FLOW_VIEWS)/$master.lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
