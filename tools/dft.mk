# SCAN SHIFT AND RESET SIMULATION
# Both run in four states with the kit's functional cell models. The flops of those models get
# 1 ns from clock to output, so that chain data never races a clock through a zero-delay tree.
DFT_SIM = poppy sim --threads $(THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_SIM = $(DFT_SIM) --top scan_shift_tb
RESET_SIM = $(DFT_SIM) --top reset_check_tb
