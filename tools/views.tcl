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

# MODE CONSTRAINTS
# A session of its own for each mode writes that mode's constraints whole, port drivers
# included, so that the file needs neither the mode variable nor the helper that places the port
# budgets at the mean clock arrival. It times the typical corner's parasitics.
if {[info exists ::env(VIEWS_MODE)]} {
    read_spef $out/${top}_$corner.spef
    read_sdc $::env(VIEWS_SDC)
    write_sdc $out/${top}_$::env(VIEWS_MODE).sdc
    exit
}

# The timing views take the func mode without port drivers.
read_sdc $::env(VIEWS_SDC)

# PARASITICS
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# LAYOUT VIEWS
# The abstract and the netlists do not depend on the corner, so the typical session writes them.
# One netlist has the supplies and every physical cell, the other neither.
if {$::env(VIEWS_ROLE) eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -include_pwr_gnd $out/${top}_power.v

    # Fill and tap cells have no Liberty view, so write_verilog -remove_cells can't name them.
    # They are taken out of this session's copy of the database instead, which is not saved.
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *__tapvpwrvgnd_* $master] || [string match *__fill_* $master]
                || [string match *__decap_* $master]} {
            odb::dbInst_destroy $inst
        }
    }
    write_verilog $out/$top.v
}
