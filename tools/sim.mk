SIM_EXE := poppy
DFT_THREADS := 4

# the placed database as a netlist, with the scan chains
DFT_WRITE_NETLIST = $(PNR_EXE) -threads $(DFT_THREADS) -no_splash -exit tests/scan/write_netlist.tcl

# scan shift from X, four states
scan_shift_sim = $(SIM_EXE) sim $(SCAN_FILES) --top scan_shift_tb --seed 1 --threads $(DFT_THREADS)

# four states from X, or a random start state of the design's registers and memories
reset_x_four_state = $(SIM_EXE) sim $(RESET_X_FILES) --top reset_x_tb --seed 1 +order=$(1)
reset_x_random_start = $(SIM_EXE) sim $(RESET_X_FILES) --top reset_x_tb --seed $(1) \
  --two-state=random:$(1) --two-state-module $(DESIGN) +order=staged

# one run of the testbench on the RTL, as a test and seed
bench_sim = $(SIM_EXE) sim $(BENCH_FILES) --top napier_tsq_tb --seed 1 +test=$(1) +seed=$(2)

# one run of a patched copy of the testbench on its RTL, as folder, test and seed
bench_copy_sim = $(SIM_EXE) sim $(CELL_MODELS) $(SIM_MODELS) $(patsubst rtl/%,$(1)/rtl/%,$(DESIGN_FILES)) \
  $(1)/tb/tsq_model.sv $(1)/tb/napier_tsq_tb.sv --top napier_tsq_tb --seed 1 +test=$(2) +seed=$(3)
