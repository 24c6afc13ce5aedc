# The patch cells sit on paths of one period between registers of the base, or between the output
# data registers and the pins, so they are built for delay rather than area. Sized for area behind
# the FIFO read mux, the half-step logic took 3.9 ns at ss.
set_max_delay 0.8 -from [all_inputs] -to [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
