# Run as: laypnr -exit tools/views.tcl, once for each corner, with the variables that
# tools/tools.mk exports. One corner a session, since a session with several gives every
# timing view the slow clock-to-output.
set out $::env(VIEWS_OUT)
set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
file mkdir $out

# LIBRARIES
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# LAYOUT VIEWS
# The abstract and the netlist do not depend on the corner, so the typical session writes them.
if {$::env(VIEWS_ROLE) eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog $out/$top.v
}
