include = "signoff/zerotree_decoder.limits.toml"
design = "$build/metal/design.json"
patience = 2

[vars]
build = "build"
views = "build/views"

# The metal revision: the sources patched for fill packets and their netlist, and the layout that
# the metal stage made from the routed base database by reconnecting spare cells.
[files]
synth = "$build/metal/synth/zerotree_decoder.v"
def = "$build/metal/pnr/8_metal.def"
gds = "$build/metal/pnr/8_metal.gds"

# FROZEN BASE
# A change in metal only: the same cells in the same places, fill and tie cells included, the same
# clock tree and pins, and the power layers untouched.
[frozen]
start = "$build/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
reason = "the metal revision reconnects spare cells of the base on met1 to met4 and their vias"

# MODES
[[mode]]
name = "func"
sdc = ["$build/metal/src/constraints/zerotree_decoder.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["$build/metal/src/constraints/zerotree_decoder.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
# The layout uses run-time copies of the kit LEFs that add a gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM Liberty asks 0.04 ns on address and mask pins, which no sky130hd cell meets; the constraints hold every net, these pins included, to 0.75 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in mux-D scan flops after the floorplan and stitches the chains after global placement"

# RTL COMPARISON
# The reader of the RTL packs some unpacked arrays into one vector with element 0 at the top,
# while synthesis keeps each element by its own index. These registers pair by function.
[[retimed]]
registers = ["g_lane*.u_lane.u_decoder.ctx_mps", "g_lane*.u_lane.u_walker.frame_root_q", "g_lane*.u_lane.u_walker.frame_ll_q",
             "g_lane*.u_lane.u_banks.p0_en_q", "g_lane*.u_lane.u_banks.p0_dec_we_q", "g_lane*.u_lane.u_banks.p0_clr_we_q",
             "g_lane*.u_lane.u_banks.p1_en_q", "g_lane*.u_lane.u_coefgen.entry_ready_q", "g_lane*.u_lane.u_coefgen.entry_forward_q",
             "g_lane*.u_lane.u_coefgen.view_ready_q", "g_lane*.u_lane.u_coefgen.view_parity_q", "g_lane*.u_lane.u_list.cache_filled_q"]
reason = "one-bit unpacked arrays: the reading of the RTL names element i of x[N] as x[N-1-i] (p0_en_q[1] drives bank 0), while the netlist keeps x[i], so a pairing by name would match each element with its mirror"

[[retimed]]
registers = ["g_lane*.u_lane.u_decoder.ctx_state", "g_lane*.u_lane.u_walker.frame_node_q", "g_lane*.u_lane.u_walker.frame_rest_q",
             "g_lane*.u_lane.u_walker.frame_mask_q", "g_lane*.u_lane.u_walker.frame_level_q", "g_lane*.u_lane.u_banks.clear_count_q",
             "g_lane*.u_lane.u_banks.state_q"]
reason = "multi-bit unpacked arrays: the reading of the RTL flattens them to one vector with element 0 at the top (ctx_state[19][2] becomes ctx_state[8]), while the netlist keeps ctx_state[19][2], so no name pairs them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds the internal reset released, so rst_n reaches only the synchronizer flops, whose output is bypassed"

# POWER
# Each met5 strap is fed at both ends, on the west and east edges.
[power]
sources.VPWR = [
    ["met5", 1.000, 76.430],
    ["met5", 1.000, 155.870],
    ["met5", 1.000, 235.310],
    ["met5", 1.000, 314.750],
    ["met5", 1.000, 394.190],
    ["met5", 1.000, 473.630],
    ["met5", 1.000, 553.070],
    ["met5", 1.000, 632.510],
    ["met5", 1.000, 711.950],
    ["met5", 1.000, 791.390],
    ["met5", 1.000, 870.830],
    ["met5", 1.000, 950.270],
    ["met5", 1.000, 1029.710],
    ["met5", 1.000, 1109.150],
    ["met5", 1.000, 1188.590],
    ["met5", 1.000, 1268.030],
    ["met5", 1.000, 1347.470],
    ["met5", 1.000, 1426.910],
    ["met5", 1.000, 1506.350],
    ["met5", 1.000, 1585.790],
    ["met5", 1.000, 1665.230],
    ["met5", 1.000, 1744.670],
    ["met5", 1.000, 1824.110],
    ["met5", 1.000, 1903.550],
    ["met5", 1.000, 1982.990],
    ["met5", 3074.600, 76.430],
    ["met5", 3074.600, 155.870],
    ["met5", 3074.600, 235.310],
    ["met5", 3074.600, 314.750],
    ["met5", 3074.600, 394.190],
    ["met5", 3074.600, 473.630],
    ["met5", 3074.600, 553.070],
    ["met5", 3074.600, 632.510],
    ["met5", 3074.600, 711.950],
    ["met5", 3074.600, 791.390],
    ["met5", 3074.600, 870.830],
    ["met5", 3074.600, 950.270],
    ["met5", 3074.600, 1029.710],
    ["met5", 3074.600, 1109.150],
    ["met5", 3074.600, 1188.590],
    ["met5", 3074.600, 1268.030],
    ["met5", 3074.600, 1347.470],
    ["met5", 3074.600, 1426.910],
    ["met5", 3074.600, 1506.350],
    ["met5", 3074.600, 1585.790],
    ["met5", 3074.600, 1665.230],
    ["met5", 3074.600, 1744.670],
    ["met5", 3074.600, 1824.110],
    ["met5", 3074.600, 1903.550],
    ["met5", 3074.600, 1982.990],
]
sources.VGND = [
    ["met5", 1.000, 36.710],
    ["met5", 1.000, 116.150],
    ["met5", 1.000, 195.590],
    ["met5", 1.000, 275.030],
    ["met5", 1.000, 354.470],
    ["met5", 1.000, 433.910],
    ["met5", 1.000, 513.350],
    ["met5", 1.000, 592.790],
    ["met5", 1.000, 672.230],
    ["met5", 1.000, 751.670],
    ["met5", 1.000, 831.110],
    ["met5", 1.000, 910.550],
    ["met5", 1.000, 989.990],
    ["met5", 1.000, 1069.430],
    ["met5", 1.000, 1148.870],
    ["met5", 1.000, 1228.310],
    ["met5", 1.000, 1307.750],
    ["met5", 1.000, 1387.190],
    ["met5", 1.000, 1466.630],
    ["met5", 1.000, 1546.070],
    ["met5", 1.000, 1625.510],
    ["met5", 1.000, 1704.950],
    ["met5", 1.000, 1784.390],
    ["met5", 1.000, 1863.830],
    ["met5", 1.000, 1943.270],
    ["met5", 1.000, 2022.710],
    ["met5", 3074.600, 36.710],
    ["met5", 3074.600, 116.150],
    ["met5", 3074.600, 195.590],
    ["met5", 3074.600, 275.030],
    ["met5", 3074.600, 354.470],
    ["met5", 3074.600, 433.910],
    ["met5", 3074.600, 513.350],
    ["met5", 3074.600, 592.790],
    ["met5", 3074.600, 672.230],
    ["met5", 3074.600, 751.670],
    ["met5", 3074.600, 831.110],
    ["met5", 3074.600, 910.550],
    ["met5", 3074.600, 989.990],
    ["met5", 3074.600, 1069.430],
    ["met5", 3074.600, 1148.870],
    ["met5", 3074.600, 1228.310],
    ["met5", 3074.600, 1307.750],
    ["met5", 3074.600, 1387.190],
    ["met5", 3074.600, 1466.630],
    ["met5", 3074.600, 1546.070],
    ["met5", 3074.600, 1625.510],
    ["met5", 3074.600, 1704.950],
    ["met5", 3074.600, 1784.390],
    ["met5", 3074.600, 1863.830],
    ["met5", 3074.600, 1943.270],
    ["met5", 3074.600, 2022.710],
]
