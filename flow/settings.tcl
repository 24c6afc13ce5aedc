# KIT
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $::env(FLOW_VIEWS)/sky130_fd_sc_hd.lef   ;# run-time copy, diodes without gate area
set lib_slow $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}   ;# ohms per cut
set coef_master sky130_sram_2kbyte_1rw1r_32x512_8
set list_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_masters [list $coef_master $list_master]
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set diode_master sky130_fd_sc_hd__diode_2
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
# and2_0 has its npc shape close to the cell edge and broke npc.2 beside its neighbours, so the
# repairs leave it out and any instance keeps a free site on each side, as the tie cell does.
set dont_use {*probe* *lpflow* *__and2_0}
set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set gcell 6.9                         ;# global route tile, 15 met2 pitches

# FLOORPLAN
# The outline was derived at 55% from the netlist of the RTL freeze and is now held by the row
# spacing, so that later netlists keep the die.
set target_utilization 0.55
set aspect_ratio 1.5
set frozen_spacing 1305.60            ;# row spacing in um, fixed at RTL freeze
set max_die_area 7.0e6
set core_margin 24.0                  ;# routing channel between core and die edge, at least
set row_height 2.72
set site_width 0.46
set bank_gap_min 120.0
set end_gap_ratio 1.0                 ;# west and east end regions against the inner gaps
set halo_x 10.0                       ;# beside macros, where their data pins face the gaps
set halo_y 15.0                       ;# above and below macros
# The list bank's read data pins face the strip under it, and each may drive only 27.6 fF, so the
# strip keeps five rows between its two halos for their buffers. Five rows (13.6 um, two routing
# tiles less 0.2 um) leave the bank's top edge where it lay against the tiles.
set list_strip [expr {2 * $halo_y + 5 * $row_height}]
set channel_min 60.0                  ;# east-west channel above the list banks
set bank_patterns {bank0 {g_bank\\?\[0\\?\]} bank1 {g_bank\\?\[1\\?\]} list {\.u_list\.}}
set lane_pattern {\\?\[([0-9]+)\\?\]}  ;# first index in the path, escaped or not
set edge_offset_goal 1.0              ;# bank edges this far past a routing tile line

# POWER GRID
set strap_k {6 7 8 9 10}              ;# choices of k in ring span = (k + 1/2) P
set met5_width 4.0
set met4_width 1.6
set met4_pitch_goal 45.0
set met4_face_keepout 12.0
set rail_width 0.48
set strap_fit 1.0                     ;# strap centre to ring strip, at most; the strap still covers it

# PINS
set pin_depth 1.0
set pin_hor_layer met3
set pin_ver_layer met2

# SCAN
set scan_chains 16
set scan_balance 0.05
set scan_column_width 20.0
set scan_and sky130_fd_sc_hd__and2_1
set sync_first_stage {u_reset_sync\.meta_q}

# SPARE CELLS
# One unit of the usual ECO cells at drive 2, a buffer at drive 4, a scan flop with asynchronous
# reset as the design uses, and a diode for antenna repairs in metal. Island sizes in units and
# their spacing are derived in the plan.
set spare_unit {nand2_2 3 nor2_2 3 inv_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_2 1 buf_4 2 sdfrtp_2 1 diode_2 1}
set spare_leaf_reach 60.0             ;# um from a spare flop to the nearest register pin of its leaf
set spare_leaf_max_slew 0.21          ;# ns at ss on placement estimates, on a leaf that takes a spare flop
set spare_units_west 4
set spare_units_east 4
set spare_units_bank 2
set spare_units_even 1
set spare_pitch 250.0                 ;# um between even islands
set spare_reach 450.0                 ;# um from any register to its nearest island, at most
set spare_edge_margin 25.0            ;# um from macro halos and the core edge
set spare_island_step 60.0            ;# um between the two west islands and the parser's middle

# TIMING
set constant_test_ports {scan_en test_mode}   ;# held by case analysis in both sign-off modes

# PLACEMENT
set place_density 0.62
set place_max_density 0.80           ;# cap on the routability mode's local density
set place_padding 1
set hold_margin 0.10
# The last hold round of the final stage keeps more, since the router's extraction and its pick of
# the port budgets' reference left an input path 0.010 ns short of hold at ff in sign-off (R23, x9).
set final_hold_margin 0.13
# The router's extraction reads clock arrivals about 0.23 ns earlier than sign-off's at ss, which a
# dispatcher path of 7 ns across the die to lane 4 missed by 0.07 ns at a margin of 0.15.
set setup_margin 0.25                 ;# setup repairs from the tree on, for sign-off's own timing
set slew_margin 20
set cap_margin 20

# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 24
set cts_cluster_diameter 60
# Left to the library's slew, the tree builder aimed at 0.19 ns at the registers, and each cell
# drove few. Sign-off holds register clock pins to 150 ps at tt, which 0.35 ns at ss broke (216 ps),
# so the aim is 0.22 ns. Repeaters may stand up to 2000 um apart, since the slew aim limits each
# branch.
set cts_max_slew 0.22                 ;# ns
set cts_buffer_distance 2000          ;# um
set lane_feed_buffer sky130_fd_sc_hd__clkbuf_16
set lane_feed_hop 1500                ;# um, between the repeaters of a lane feed
set lane_feed_max_slew 0.35           ;# ns at ss on placement estimates, at a lane gate's clock pin
set clock_gate_strong sky130_fd_sc_hd__sdlclkp_4
set top_bridge_rounds 24
set top_bridge_max_slew 0.45          ;# ns at ss on placement estimates, at a bridged repeater
set reset_copy_gate sky130_fd_sc_hd__or2_4
set stream_in_offset 0.046            ;# ns after the mean at ss, the stream input registers' in 1.0
set stream_in_buffer sky130_fd_sc_hd__clkbuf_4
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_16   ;# its wire to a macro pin reached 0.78 ns at clkbuf_8 (R19)

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.25 met4 0.15}
set antenna_margin 30
set antenna_rounds 3                 ;# rounds of the open antenna check
set antenna_buffer sky130_fd_sc_hd__buf_2
set drt_iterations 64
