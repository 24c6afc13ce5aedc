# Run as: laypnr -exit tools/write_netlist.tcl, with the variables that tools/tools.mk exports.
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_db $::env(NETLIST_ODB)

# Taps, fill and decaps carry no logic, so the netlist for equivalence leaves them out.
set physical [get_lib_cells -quiet {*__tapvpwrvgnd_* *__fill_* *__decap_*}]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
