# Run as: laypnr -exit tools/views.tcl, once for each corner and mode, with the variables that
# tools/tools.mk exports. One corner a session, since a session with several gives every
# timing view the slow clock-to-output.
set out $::env(VIEWS_OUT)
set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set job $::env(VIEWS_JOB)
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
if {$job eq "sdc"} {
    read_spef $out/${top}_$corner.spef
    read_sdc $::env(VIEWS_SDC)
    write_sdc $out/${top}_$mode.sdc
    exit
}

# The timing views take their mode without port drivers.
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The final layout's SPEF, from the same extraction as sign-off's, goes with the views. The
# router's own extraction read the clock arrival 3% early.
set spef $out/${top}_$corner.spef
if {$job eq "extract"} {
    file copy -force $::env(VIEWS_SPEF) $spef
}
read_spef $spef

# TIMING VIEW
write_timing_model -library_name ${top}_${mode}_$corner $out/${top}_${mode}_$corner.lib

# HELD CONTROLS
# The model has no arc for a change of the controls that its mode holds. Their worst paths, with
# the hold lifted, go to the session's log, since the chip must leave them time to settle.
if {[info exists ::env(VIEWS_HELD)]} {
    set held [get_ports $::env(VIEWS_HELD)]
    unset_case_analysis $held
    foreach port $::env(VIEWS_HELD) {
        report_checks -from [get_ports $port] -path_delay max -format end
        report_checks -from [get_ports $port] -path_delay max
    }
}

# LAYOUT VIEWS
# The abstract and the netlists depend on neither corner nor mode, so the typical session that
# extracts writes them. One netlist has the supplies and every physical cell, the other neither.
if {$job eq "extract" && $::env(VIEWS_ROLE) eq "typical"} {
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
