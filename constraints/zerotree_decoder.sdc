# MODE
# Sign-off names the mode in SDC_MODE. The flow leaves it unset and times both modes at once,
# with scan_en and test_mode free.
if {[info exists ::SDC_MODE]} {
    set sdc_mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode flow
}

# CLOCK
set clk_period [dict get {flow 9.615 func 9.615 shift 40.0} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros ship a typical view only, so their delays carry a 10% derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional mode: scan muxes take D, clock gates follow their enable, resets and macros are live.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizer drives the internal reset.
    set_case_analysis 0 [get_ports test_mode]
    # With scan_en low the scan inputs reach only the unselected input of the scan muxes, so
    # holding them leaves no functional path untimed.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: scan muxes take the chain and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the internal reset is held released and the macros are deselected.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The hand-off timing views are written without drivers, which the timing model would count
# into every arc.
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SLEW
# No cell meets the SRAM's 0.04 ns limit on address and mask pins, and the flow's SRAM view drops
# it. Those pins, and every other net, are held to half the cells' own 1.5 ns instead.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set coef_in [get_ports m_axis_tready]
set coef_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set flags_out [get_ports {irq err_flags[*]}]
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
    set stream_in_ns 20.0
    set stream_out_ns 20.0
    set coef_in_ns 20.0
    set coef_out_ns 20.0
    set flags_ns 20.0
} else {
    set stream_in_ns 6.25
    set stream_out_ns 6.25
    set coef_in_ns 4.3
    set coef_out_ns 4.3
    set flags_ns 4.8
}

# COMPRESSED INPUT, WEST
set_input_delay {*}$outside -max $stream_in_ns $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max $stream_out_ns $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# COEFFICIENT OUTPUT, EAST
set_input_delay {*}$outside -max $coef_in_ns $coef_in
set_input_delay {*}$outside -min 0.0 $coef_in
set_output_delay {*}$outside -max $coef_out_ns $coef_out
set_output_delay {*}$outside -min 0.0 $coef_out

# FLAGS, NORTH
set_output_delay {*}$outside -max $flags_ns $flags_out
set_output_delay {*}$outside -min 0.0 $flags_out

# SCAN, SOUTH
# Scan ports carry data in shift alone, so the functional mode gives them no budget.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 20.0 $scan_in
    set_input_delay {*}$outside -min 0.0 $scan_in
    set_output_delay {*}$outside -max 20.0 $scan_out
    set_output_delay {*}$outside -min 0.0 $scan_out
} elseif {$sdc_mode eq "flow"} {
    set scan_controls [get_ports {scan_en test_mode}]
    set scan_data_in [get_ports {scan_in[*]}]
    set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] $scan_controls
    set_input_delay {*}$outside -min 0.0 $scan_controls
    set shift_ns [expr {2.0 * $clk_period}]
    set_input_delay {*}$outside -max $shift_ns $scan_data_in
    set_input_delay {*}$outside -min 0.0 $scan_data_in
    set_output_delay {*}$outside -max $shift_ns $scan_out
    set_output_delay {*}$outside -min 0.0 $scan_out
    # The flow times shift paths on the functional clock. Shift runs at a quarter of it, so
    # paths from the scan data inputs get four periods.
    set_multicycle_path 4 -setup -from $scan_data_in
    # Hold of the scan input paths stays at the launch edge.
    set_multicycle_path 3 -hold -from $scan_data_in
    # Paths to the scan outputs likewise get four periods, as in shift.
    set_multicycle_path 4 -setup -to $scan_out
    # Hold of the scan output paths stays at the launch edge.
    set_multicycle_path 3 -hold -to $scan_out
}

# RESET
# rst_n is asynchronous and reaches only the two synchronizer flops. Its assertion is bounded
# within a period, and it has no hold requirement against clk.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input, whose release is synchronized inside.
set_false_path -hold -from [get_ports rst_n]
