include = "signoff/zerotree_decoder.limits.toml"
design = "design.json"
patience = 2

[vars]
build = "build"
views = "build/views"

[files]
synth = "$build/synth/zerotree_decoder.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zerotree_decoder.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zerotree_decoder.sdc"]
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
    ["met5", 1.000, 1999.810],
    ["met5", 3090.920, 1999.810],
    ["met5", 1.000, 1935.500],
    ["met5", 3090.920, 1935.500],
    ["met5", 1.000, 1871.190],
    ["met5", 3090.920, 1871.190],
    ["met5", 1.000, 1806.880],
    ["met5", 3090.920, 1806.880],
    ["met5", 1.000, 1742.570],
    ["met5", 3090.920, 1742.570],
    ["met5", 1.000, 1678.260],
    ["met5", 3090.920, 1678.260],
    ["met5", 1.000, 1613.950],
    ["met5", 3090.920, 1613.950],
    ["met5", 1.000, 1549.640],
    ["met5", 3090.920, 1549.640],
    ["met5", 1.000, 1485.330],
    ["met5", 3090.920, 1485.330],
    ["met5", 1.000, 1421.020],
    ["met5", 3090.920, 1421.020],
    ["met5", 1.000, 1356.710],
    ["met5", 3090.920, 1356.710],
    ["met5", 1.000, 1292.400],
    ["met5", 3090.920, 1292.400],
    ["met5", 1.000, 1228.090],
    ["met5", 3090.920, 1228.090],
    ["met5", 1.000, 1163.780],
    ["met5", 3090.920, 1163.780],
    ["met5", 1.000, 1099.470],
    ["met5", 3090.920, 1099.470],
    ["met5", 1.000, 1035.160],
    ["met5", 3090.920, 1035.160],
    ["met5", 1.000, 970.850],
    ["met5", 3090.920, 970.850],
    ["met5", 1.000, 906.540],
    ["met5", 3090.920, 906.540],
    ["met5", 1.000, 842.230],
    ["met5", 3090.920, 842.230],
    ["met5", 1.000, 777.920],
    ["met5", 3090.920, 777.920],
    ["met5", 1.000, 713.610],
    ["met5", 3090.920, 713.610],
    ["met5", 1.000, 649.300],
    ["met5", 3090.920, 649.300],
    ["met5", 1.000, 584.990],
    ["met5", 3090.920, 584.990],
    ["met5", 1.000, 520.680],
    ["met5", 3090.920, 520.680],
    ["met5", 1.000, 456.370],
    ["met5", 3090.920, 456.370],
    ["met5", 1.000, 392.060],
    ["met5", 3090.920, 392.060],
    ["met5", 1.000, 327.750],
    ["met5", 3090.920, 327.750],
    ["met5", 1.000, 263.440],
    ["met5", 3090.920, 263.440],
    ["met5", 1.000, 199.130],
    ["met5", 3090.920, 199.130],
    ["met5", 1.000, 134.820],
    ["met5", 3090.920, 134.820],
    ["met5", 1.000, 70.510],
    ["met5", 3090.920, 70.510],
]
sources.VGND = [
    ["met5", 1.000, 2031.965],
    ["met5", 3090.920, 2031.965],
    ["met5", 1.000, 1967.655],
    ["met5", 3090.920, 1967.655],
    ["met5", 1.000, 1903.345],
    ["met5", 3090.920, 1903.345],
    ["met5", 1.000, 1839.035],
    ["met5", 3090.920, 1839.035],
    ["met5", 1.000, 1774.725],
    ["met5", 3090.920, 1774.725],
    ["met5", 1.000, 1710.415],
    ["met5", 3090.920, 1710.415],
    ["met5", 1.000, 1646.105],
    ["met5", 3090.920, 1646.105],
    ["met5", 1.000, 1581.795],
    ["met5", 3090.920, 1581.795],
    ["met5", 1.000, 1517.485],
    ["met5", 3090.920, 1517.485],
    ["met5", 1.000, 1453.175],
    ["met5", 3090.920, 1453.175],
    ["met5", 1.000, 1388.865],
    ["met5", 3090.920, 1388.865],
    ["met5", 1.000, 1324.555],
    ["met5", 3090.920, 1324.555],
    ["met5", 1.000, 1260.245],
    ["met5", 3090.920, 1260.245],
    ["met5", 1.000, 1195.935],
    ["met5", 3090.920, 1195.935],
    ["met5", 1.000, 1131.625],
    ["met5", 3090.920, 1131.625],
    ["met5", 1.000, 1067.315],
    ["met5", 3090.920, 1067.315],
    ["met5", 1.000, 1003.005],
    ["met5", 3090.920, 1003.005],
    ["met5", 1.000, 938.695],
    ["met5", 3090.920, 938.695],
    ["met5", 1.000, 874.385],
    ["met5", 3090.920, 874.385],
    ["met5", 1.000, 810.075],
    ["met5", 3090.920, 810.075],
    ["met5", 1.000, 745.765],
    ["met5", 3090.920, 745.765],
    ["met5", 1.000, 681.455],
    ["met5", 3090.920, 681.455],
    ["met5", 1.000, 617.145],
    ["met5", 3090.920, 617.145],
    ["met5", 1.000, 552.835],
    ["met5", 3090.920, 552.835],
    ["met5", 1.000, 488.525],
    ["met5", 3090.920, 488.525],
    ["met5", 1.000, 424.215],
    ["met5", 3090.920, 424.215],
    ["met5", 1.000, 359.905],
    ["met5", 3090.920, 359.905],
    ["met5", 1.000, 295.595],
    ["met5", 3090.920, 295.595],
    ["met5", 1.000, 231.285],
    ["met5", 3090.920, 231.285],
    ["met5", 1.000, 166.975],
    ["met5", 3090.920, 166.975],
    ["met5", 1.000, 102.665],
    ["met5", 3090.920, 102.665],
    ["met5", 1.000, 38.355],
    ["met5", 3090.920, 38.355],
]
