kind = "block"
kit = "sky130hd"
cells = 160000                       # twice the 80,000 estimate at five lanes; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3                      # per rail, each SRAM at 5 mW

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # met5 carries the chip's power straps only

[timing]
max_delay_ns = 9.6                   # bound on the asynchronous reset input

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615                    # 104 MHz at ss, 1.60 V, 100 C
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.30]

# COMPRESSED INPUT, WEST
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 6.25]

# COEFFICIENT OUTPUT, EAST
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tuser", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 4.3]

# INTERRUPT AND ERROR FLAGS, NORTH
[[timing.port]]
name = ["irq", "err_flags"]
modes = ["func"]
output_ns = [0.0, 4.8]

# SCAN SHIFT, EVERY PORT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_decision_rate_pct"   # workload run: decisions / (LANES x cycles), in percent
min = 85

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"              # 3075.60 x 2050.40 um, 55% starting utilization of the frozen netlist
max = 6306211
