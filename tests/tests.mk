include tools/sim.mk

.PHONY: scan-sim scan-chains test-bench-trig-clk reset-x-sim test-reset-x-sim reset-random-sim slvt-share test-slvt-share cell-leakage test-cell-leakage power-windows \
  idle-ratio test-idle-ratio power-table test-power-table

DFT := build/dft
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

# kit cells from their typical Liberty, and the clock gates that it leaves out
CELL_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CELL_MODELS := $(DFT)/cells/cell_models.v $(sort $(wildcard tests/models/*.v))

$(DFT)/cells/cell_models.v: $(CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@"

# scan shift through every chain of the placed netlist
SCAN_DB ?= $(BUILD)/place/$(DESIGN).odb
SCAN_NETLIST ?= $(DFT)/$(DESIGN).v
SCAN_CHAINS ?= $(basename $(SCAN_NETLIST)).chains

$(DFT)/$(DESIGN).v: $(SCAN_DB)
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(DFT_WRITE_NETLIST) > $(DFT)/write_netlist.log 2>&1 || { cat $(DFT)/write_netlist.log; exit 1; }

%.chains: %.v tests/scan/scan_chains.py
	@python3 tests/scan/scan_chains.py $< --plusargs $@.new > $(basename $@)_chains.log; status=$$?; \
	  cat $(basename $@)_chains.log; [ $$status -eq 0 ] && mv $@.new $@

scan-chains: $(SCAN_CHAINS)

SCAN_FILES = $(CELL_MODELS) $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv
SCAN_LOG = $(basename $(SCAN_NETLIST))_scan.log

scan-sim: $(SCAN_CHAINS) $(SCAN_NETLIST) $(CELL_MODELS)
	@$(scan_shift_sim) $$(cat $(SCAN_CHAINS)) > $(SCAN_LOG) 2>&1; status=$$?; \
	  grep -v -e " 0 wrong" -e "warning" $(SCAN_LOG) | tail -20; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(SCAN_LOG)

# the testbench must fail a trig_clk that runs while a reset holds the stopped clk_qtr branch open
BENCH_CASE := $(DFT)/bench_case
BENCH_FILES = $(CELL_MODELS) $(SIM_MODELS) $(patsubst rtl/%,$(BENCH_CASE)/rtl/%,$(DESIGN_FILES)) tb/tsq_model.sv \
  tb/napier_tsq_tb.sv

test-bench-trig-clk: $(CELL_MODELS)
	@rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE) && cp -r rtl $(BENCH_CASE)/rtl
	@patch -s -p2 -d $(BENCH_CASE)/rtl < tests/cases/bench_trig_clk_qtr_idle.patch
	@$(call bench_sim,idle,7) > $(BENCH_CASE)/case.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_CASE)/case.log; then \
	    tail -5 $(BENCH_CASE)/case.log; echo "testbench passed a trig_clk running with qtr_run 0"; exit 1; fi
	@grep -q "ERROR .*trig_clk rose while qtr_run is 0" $(BENCH_CASE)/case.log || \
	  { tail -20 $(BENCH_CASE)/case.log; echo "testbench failed for another reason"; exit 1; }
	@echo "testbench fails on tests/cases/bench_trig_clk_qtr_idle.patch, as expected"

# the resets at their minimum lengths from power-up, on the RTL
RESET_X_RTL ?= rtl
RESET_X_FILES = $(CELL_MODELS) $(SIM_MODELS) $(patsubst rtl/%,$(RESET_X_RTL)/%,$(DESIGN_FILES)) \
  tests/reset_x/reset_x_tb.sv
RESET_X_LOGS := $(DFT)/reset_x/$(subst /,_,$(RESET_X_RTL))
RESET_RANDOM_SEEDS := 1 2 3 4 5 6

reset-x-sim: $(CELL_MODELS)
	@mkdir -p $(RESET_X_LOGS)
	@failed=0; for order in together staged; do \
	  $(call reset_x_four_state,$$order) > $(RESET_X_LOGS)/$$order.log 2>&1; status=$$?; \
	  grep -v "warning" $(RESET_X_LOGS)/$$order.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(RESET_X_LOGS)/$$order.log; then failed=1; fi; \
	done; exit $$failed

# a pkt_clk that stays high through the low phase of clk_fast must fail
RESET_X_CASE := $(DFT)/reset_x_case

test-reset-x-sim: $(CELL_MODELS)
	@rm -rf $(RESET_X_CASE) && mkdir -p $(RESET_X_CASE) && cp -r rtl $(RESET_X_CASE)/rtl
	@patch -s -p2 -d $(RESET_X_CASE)/rtl < tests/cases/reset_x_pkt_clk_stretched.patch
	@if $(MAKE) --no-print-directory reset-x-sim RESET_X_RTL=$(RESET_X_CASE)/rtl > $(RESET_X_CASE)/case.log 2>&1; then \
	  tail -5 $(RESET_X_CASE)/case.log; echo "reset simulation passed a stretched pkt_clk"; exit 1; fi
	@grep -q "FAIL pkt_clk 1 in the low phase of clk_fast" $(RESET_X_CASE)/case.log || \
	  { tail -20 $(RESET_X_CASE)/case.log; echo "reset simulation failed for another reason"; exit 1; }
	@echo "reset simulation fails on tests/cases/reset_x_pkt_clk_stretched.patch, as expected"

reset-random-sim: $(CELL_MODELS)
	@mkdir -p $(RESET_X_LOGS)
	@failed=0; for seed in $(RESET_RANDOM_SEEDS); do \
	  $(call reset_x_random_start,$$seed) > $(RESET_X_LOGS)/random_$$seed.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(RESET_X_LOGS)/random_$$seed.log; then \
	    failed=1; echo "random start $$seed: FAIL"; grep -m 3 "FAIL" $(RESET_X_LOGS)/random_$$seed.log; \
	  else echo "random start $$seed: PASS"; fi; \
	done; exit $$failed

# SLVT share of the standard cells, taps, fill and decap left out
SLVT_DESIGN ?= $(BUILD)/final/$(DESIGN).def

slvt-share:
	python3 flow/slvt_share.py $(SLVT_DESIGN)

# four SLVT cells of ten must fail
test-slvt-share:
	@mkdir -p $(DFT)
	@if python3 flow/slvt_share.py tests/cases/slvt_share_over.def > $(DFT)/slvt_share_case.log; then \
	  cat $(DFT)/slvt_share_case.log; echo "SLVT share check passed a bad design"; exit 1; fi
	@grep -q "FAIL slvt share 40.00% over 35%" $(DFT)/slvt_share_case.log || \
	  { cat $(DFT)/slvt_share_case.log; echo "SLVT share check failed for another reason"; exit 1; }
	@echo "SLVT share check fails on tests/cases/slvt_share_over.def, as expected"

# cells by threshold and their leakage at the typical corner, from the kit's Liberty
cell-leakage:
	python3 flow/cell_leakage.py $(SLVT_DESIGN) --libraries $(PLATFORM_DIR)/lib/NLDM

# a cell that the typical Liberty does not hold must fail
test-cell-leakage:
	@mkdir -p $(DFT)
	@if python3 flow/cell_leakage.py tests/cases/cell_leakage_unknown.def --libraries $(PLATFORM_DIR)/lib/NLDM \
	  > $(DFT)/cell_leakage_case.log; then \
	  cat $(DFT)/cell_leakage_case.log; echo "cell leakage passed a design with an unknown cell"; exit 1; fi
	@grep -q "no typical leakage for 1 cells: NAND2xp7_ASAP7_75t_SL (1)" $(DFT)/cell_leakage_case.log || \
	  { cat $(DFT)/cell_leakage_case.log; echo "cell leakage failed for another reason"; exit 1; }
	@echo "cell leakage fails on tests/cases/cell_leakage_unknown.def, as expected"

# idle over full-load standard-cell power, from the power reports of the two windows
POWER_CORES ?= 4
POWER_CONFIG ?= signoff/$(DESIGN).toml
IDLE_FULL_REPORT ?= build/power/full/report.json
IDLE_IDLE_REPORT ?= build/power/idle/report.json

# the workload's windows, named by the FIGURE lines that it prints, side by side
power-windows:
	@mkdir -p $(dir $(IDLE_FULL_REPORT)) $(dir $(IDLE_IDLE_REPORT))
	@$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(POWER_CORES) --out $(dir $(IDLE_FULL_REPORT)) \
	  -D power_from=full_start_ns -D power_to=full_end_ns > $(patsubst %/,%.log,$(dir $(IDLE_FULL_REPORT))) 2>&1 & full=$$!; \
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(POWER_CORES) --out $(dir $(IDLE_IDLE_REPORT)) \
	  -D power_from=idle_start_ns -D power_to=idle_end_ns > $(patsubst %/,%.log,$(dir $(IDLE_IDLE_REPORT))) 2>&1 & idle=$$!; \
	wait $$full; full_status=$$?; wait $$idle; idle_status=$$?; \
	tail -n 3 $(patsubst %/,%.log,$(dir $(IDLE_FULL_REPORT))) $(patsubst %/,%.log,$(dir $(IDLE_IDLE_REPORT))); \
	[ $$full_status -eq 0 ] && [ $$idle_status -eq 0 ]

idle-ratio:
	python3 flow/idle_ratio.py $(IDLE_FULL_REPORT) $(IDLE_IDLE_REPORT)

# a report without the macros' power must fail
test-idle-ratio:
	@mkdir -p $(DFT)
	@if python3 flow/idle_ratio.py tests/cases/power_report_missing_figure.json $(IDLE_IDLE_REPORT) \
	  > $(DFT)/idle_ratio_case.log; then \
	  cat $(DFT)/idle_ratio_case.log; echo "idle ratio check passed a bad report"; exit 1; fi
	@grep -q "figure macro_power_mw missing" $(DFT)/idle_ratio_case.log || \
	  { cat $(DFT)/idle_ratio_case.log; echo "idle ratio check failed for another reason"; exit 1; }
	@echo "idle ratio check fails on tests/cases/power_report_missing_figure.json, as expected"

# clock cells of the final layout by tree
CLOCK_CELLS := $(BUILD)/final/clock_cells.tsv

$(CLOCK_CELLS): $(BUILD)/final/$(DESIGN).def flow/clock_cells.tcl
	@CLOCK_CELLS_DEF=$< CLOCK_CELLS_FILE=$@.new openroad -no_init -no_splash -exit flow/clock_cells.tcl > $(basename $@).log 2>&1 || \
	  { tail -20 $(basename $@).log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(basename $@).log

# power of both windows and of each clock tree, named by the run and commit of the layout
POWER_RUN ?=
POWER_COMMIT ?=
POWER_TABLE ?= doc/power_figures.rst

power-table: $(CLOCK_CELLS)
	python3 flow/power_table.py --run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" --clock-cells $(CLOCK_CELLS) \
	  --out $(POWER_TABLE) $(IDLE_FULL_REPORT) $(IDLE_IDLE_REPORT)

# an idle instance list without one clock cell must fail, and write no table
test-power-table:
	@mkdir -p $(DFT)
	@rm -f $(DFT)/power_table_case.rst
	@if python3 flow/power_table.py --run case --commit case --clock-cells tests/cases/power_table/clock_cells.tsv \
	  --out $(DFT)/power_table_case.rst tests/cases/power_table/full/report.json tests/cases/power_table/idle/report.json \
	  > $(DFT)/power_table_case.log; then \
	  cat $(DFT)/power_table_case.log; echo "power table passed a bad instance list"; exit 1; fi
	@grep -q "1 clock cells not in the instance list, first clkbuf_4_qtr" $(DFT)/power_table_case.log || \
	  { cat $(DFT)/power_table_case.log; echo "power table failed for another reason"; exit 1; }
	@test ! -e $(DFT)/power_table_case.rst || { echo "power table wrote a table from a bad instance list"; exit 1; }
	@echo "power table fails on tests/cases/power_table, as expected"
