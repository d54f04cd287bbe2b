include tools/sim.mk

.PHONY: scan-sim scan-chains bench-src test-bench-trig-clk test-bench-status reset-x-sim test-reset-x-sim reset-random-sim slvt-share test-slvt-share cell-leakage test-cell-leakage power-windows \
  idle-ratio test-idle-ratio power-table test-power-table test-threshold-swap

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

# the release's testbench and model, the locked ones with the release's own tests
BENCH_SRC := build/bench
BENCH_TB := $(BENCH_SRC)/tb/napier_tsq_tb.sv
BENCH_MODEL := $(BENCH_SRC)/tb/tsq_model.sv

$(BENCH_SRC)/applied: tb/napier_tsq_tb.sv tb/tsq_model.sv tests/bench/bench.patch
	rm -rf $(BENCH_SRC)/tb
	mkdir -p $(BENCH_SRC)/tb
	cp tb/napier_tsq_tb.sv tb/tsq_model.sv $(BENCH_SRC)/tb/
	patch -s -p1 -d $(BENCH_SRC) < tests/bench/bench.patch
	@touch $@

$(BENCH_TB) $(BENCH_MODEL): $(BENCH_SRC)/applied

bench-src: $(BENCH_SRC)/applied

# the testbench must fail a trig_clk that runs while a reset holds the stopped clk_qtr branch open
BENCH_CASE := $(DFT)/bench_case
BENCH_FILES = $(CELL_MODELS) $(SIM_MODELS) $(patsubst rtl/%,$(BENCH_CASE)/rtl/%,$(DESIGN_FILES)) $(BENCH_MODEL) \
  $(BENCH_TB)

test-bench-trig-clk: $(CELL_MODELS) $(BENCH_SRC)/applied
	@rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE) && cp -r rtl $(BENCH_CASE)/rtl
	@patch -s -p2 -d $(BENCH_CASE)/rtl < tests/cases/bench_trig_clk_qtr_idle.patch
	@$(call bench_sim,idle,7) > $(BENCH_CASE)/case.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_CASE)/case.log; then \
	    tail -5 $(BENCH_CASE)/case.log; echo "testbench passed a trig_clk running with qtr_run 0"; exit 1; fi
	@grep -q "ERROR .*trig_clk rose while qtr_run is 0" $(BENCH_CASE)/case.log || \
	  { tail -20 $(BENCH_CASE)/case.log; echo "testbench failed for another reason"; exit 1; }
	@echo "testbench fails on tests/cases/bench_trig_clk_qtr_idle.patch, as expected"

# the testbench must fail a LINK_STATUS that shows each update one step late
test-bench-status: $(CELL_MODELS) $(BENCH_SRC)/applied
	@rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE) && cp -r rtl $(BENCH_CASE)/rtl
	@patch -s -p2 -d $(BENCH_CASE)/rtl < tests/cases/bench_status_late_step.patch
	@$(call bench_sim,status_read,12) > $(BENCH_CASE)/case.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_CASE)/case.log; then \
	    tail -5 $(BENCH_CASE)/case.log; echo "testbench passed a LINK_STATUS one step late"; exit 1; fi
	@grep -q "ERROR .*LINK_STATUS.*taken at" $(BENCH_CASE)/case.log || \
	  { tail -20 $(BENCH_CASE)/case.log; echo "testbench failed for another reason"; exit 1; }
	@echo "testbench fails on tests/cases/bench_status_late_step.patch, as expected"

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

# release 1.2 holds the ratio to its own target as well, and the full-load power
# under release 1.1's 20.32 mW (run release-1.1)
IDLE_TARGET_PCT ?= 13.0
FULL_LOAD_MAX_MW ?= 20.32

idle-ratio:
	python3 flow/idle_ratio.py $(IDLE_FULL_REPORT) $(IDLE_IDLE_REPORT) --target-pct $(IDLE_TARGET_PCT) \
	  --full-max-mw $(FULL_LOAD_MAX_MW)

# a report without the macros' power must fail
test-idle-ratio:
	@mkdir -p $(DFT)
	@if python3 flow/idle_ratio.py tests/cases/power_report_missing_figure.json $(IDLE_IDLE_REPORT) \
	  > $(DFT)/idle_ratio_case.log; then \
	  cat $(DFT)/idle_ratio_case.log; echo "idle ratio check passed a bad report"; exit 1; fi
	@grep -q "figure macro_power_mw missing" $(DFT)/idle_ratio_case.log || \
	  { cat $(DFT)/idle_ratio_case.log; echo "idle ratio check failed for another reason"; exit 1; }
	@echo "idle ratio check fails on tests/cases/power_report_missing_figure.json, as expected"
	@if python3 flow/idle_ratio.py tests/cases/idle_ratio_target/full.json tests/cases/idle_ratio_target/idle.json \
	  --target-pct $(IDLE_TARGET_PCT) --full-max-mw $(FULL_LOAD_MAX_MW) > $(DFT)/idle_target_case.log; then \
	  cat $(DFT)/idle_target_case.log; echo "idle ratio check passed a ratio over its target"; exit 1; fi
	@grep -q "FAIL idle ratio 14.00% over the target 13.0%" $(DFT)/idle_target_case.log || \
	  { cat $(DFT)/idle_target_case.log; echo "idle ratio check failed for another reason"; exit 1; }
	@echo "idle ratio check fails on tests/cases/idle_ratio_target (14% against 13%), as expected"

# clock cells of the final layout by tree, with the sinks, gates and leaf drivers beside them,
# and the unit of every cell
POWER_DEF ?= $(BUILD)/final/$(DESIGN).def
POWER_CELLS_DIR ?= $(BUILD)/final
CLOCK_CELLS := $(POWER_CELLS_DIR)/clock_cells.tsv
CLOCK_SINKS := $(POWER_CELLS_DIR)/clock_sinks.tsv
CELL_UNITS := $(POWER_CELLS_DIR)/cell_units.tsv

$(CLOCK_CELLS): $(POWER_DEF) flow/clock_cells.tcl
	@mkdir -p $(@D)
	@CLOCK_CELLS_DEF=$< CLOCK_CELLS_FILE=$@.new CLOCK_SINKS_FILE=$(CLOCK_SINKS).new \
	  openroad -no_init -no_splash -exit flow/clock_cells.tcl > $(basename $@).log 2>&1 || \
	  { tail -20 $(basename $@).log; rm -f $@.new $(CLOCK_SINKS).new; exit 1; }
	@mv $(CLOCK_SINKS).new $(CLOCK_SINKS) && mv $@.new $@
	@tail -n 2 $(basename $@).log

$(CELL_UNITS): $(POWER_DEF) flow/cell_units.tcl
	@mkdir -p $(@D)
	@CELL_UNITS_DEF=$< CELL_UNITS_FILE=$@.new openroad -no_init -no_splash -exit flow/cell_units.tcl > $(basename $@).log 2>&1 || \
	  { tail -20 $(basename $@).log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(basename $@).log

# power of both windows by clock tree, unit and cell class, named by the run and commit of the layout
POWER_RUN ?=
POWER_COMMIT ?=
POWER_TABLE ?= doc/power_figures.rst

power-table: $(CLOCK_CELLS) $(CELL_UNITS)
	python3 flow/power_table.py --run "$(POWER_RUN)" --commit "$(POWER_COMMIT)" --clock-cells $(CLOCK_CELLS) \
	  --clock-sinks $(CLOCK_SINKS) --cell-units $(CELL_UNITS) --out $(POWER_TABLE) $(IDLE_FULL_REPORT) $(IDLE_IDLE_REPORT)

# Each case must fail for its own reason and write no table: an idle instance list without one
# clock cell, a cell table without one register, a sink table with a short line, and an idle
# report whose standard-cell power is not what its instances add up to.
POWER_CASES := tests/cases/power_table
power_case_idle_clock = --clock-sinks $(POWER_CASES)/clock_sinks.tsv --cell-units $(POWER_CASES)/cell_units.tsv \
  $(POWER_CASES)/full/report.json $(POWER_CASES)/idle/report.json
power_case_cell_missing = --clock-sinks $(POWER_CASES)/clock_sinks.tsv --cell-units $(POWER_CASES)/cell_units_missing.tsv \
  $(POWER_CASES)/full/report.json $(POWER_CASES)/idle_total/report.json
power_case_sink_line = --clock-sinks $(POWER_CASES)/clock_sinks_short.tsv --cell-units $(POWER_CASES)/cell_units.tsv \
  $(POWER_CASES)/full/report.json $(POWER_CASES)/idle_total/report.json
power_case_idle_total = --clock-sinks $(POWER_CASES)/clock_sinks.tsv --cell-units $(POWER_CASES)/cell_units.tsv \
  $(POWER_CASES)/full/report.json $(POWER_CASES)/idle_total/report.json
power_expect_idle_clock = 1 clock cells not in the instance list, first clkbuf_4_qtr
power_expect_cell_missing = 1 instances not in the cell table, first u_config/mode_q
power_expect_sink_line = clock_sinks_short.tsv:4: line not understood
power_expect_idle_total = idle window: the standard cells in the instance list add up to 0.6000 mW

define power_case
	@rm -f $(DFT)/power_table_$(1).rst
	@if python3 flow/power_table.py --run case --commit case --clock-cells $(POWER_CASES)/clock_cells.tsv \
	  --out $(DFT)/power_table_$(1).rst $(power_case_$(1)) > $(DFT)/power_table_$(1).log; then \
	  cat $(DFT)/power_table_$(1).log; echo "power table passed the bad case $(1)"; exit 1; fi
	@grep -qF "$(power_expect_$(1))" $(DFT)/power_table_$(1).log || \
	  { cat $(DFT)/power_table_$(1).log; echo "power table failed the case $(1) for another reason"; exit 1; }
	@test ! -e $(DFT)/power_table_$(1).rst || { echo "power table wrote a table for the bad case $(1)"; exit 1; }
	@echo "power table fails on the case $(1) in $(POWER_CASES), as expected"

endef

test-power-table:
	@mkdir -p $(DFT)
	$(foreach case,idle_clock cell_missing sink_line idle_total,$(call power_case,$(case)))

# The threshold swap on a small routed design must pass as it stands, and stop with its
# own message when a fault replaces its decision for each cell.
SWAP_CASE := $(BUILD)/swap_case
swap_case = SWAP_CASE_DIR=$(SWAP_CASE)/$(1) SWAP_FAULT=$(1) SWAP_MAX_SLEW=60 SWAP_SCRIPT=flow/threshold_swap.tcl \
  $(PNR_EXE) -threads 2 -no_splash -exit tests/swap/swap_case.tcl > $(SWAP_CASE)/$(1).log 2>&1
swap_expect_accept_all = threshold swap: worst setup slack .* ps under the margin of 50 ps
swap_expect_lower_threshold = threshold swap: worst hold slack fell
swap_expect_weak_driver = threshold swap: slew and capacitance violations rose from 0

define swap_fault
	@if $(call swap_case,$(1)); then tail -5 $(SWAP_CASE)/$(1).log; echo "threshold swap passed the fault $(1)"; exit 1; fi
	@grep -q "$(swap_expect_$(1))" $(SWAP_CASE)/$(1).log || \
	  { tail -20 $(SWAP_CASE)/$(1).log; echo "threshold swap stopped on the fault $(1) for another reason"; exit 1; }
	@echo "threshold swap stops on the fault $(1), as expected"

endef

test-threshold-swap:
	@rm -rf $(SWAP_CASE)
	@mkdir -p $(foreach fault,none accept_all lower_threshold weak_driver,$(SWAP_CASE)/$(fault))
	@$(call swap_case,none) || { tail -20 $(SWAP_CASE)/none.log; echo "threshold swap failed on the case without a fault"; exit 1; }
	@grep -q "^threshold swap: L to R" $(SWAP_CASE)/none.log || { tail -20 $(SWAP_CASE)/none.log; echo "threshold swap made no swap"; exit 1; }
	@echo "threshold swap passes the case without a fault: $$(grep '^threshold swap: worst setup' $(SWAP_CASE)/none.log)"
	$(foreach fault,accept_all lower_threshold weak_driver,$(call swap_fault,$(fault)))

# spare cells by kind, and the farthest register from a free spare of each kind
SPARE_DESIGN ?= $(BUILD)/final/$(DESIGN).def
SPARE_BOUND ?= 40
# --placed holds the bound over the spares as placed, used ones too, after a change
SPARE_ARGS ?=

.PHONY: spare-report test-spare-report
spare-report:
	python3 flow/spare_report.py $(SPARE_DESIGN) --table flow/spare_cells.tcl --bound $(SPARE_BOUND) $(SPARE_ARGS)

# a register 50 um from its only cluster must fail the bound, and a cluster short of
# one NAND2 must fail the count, with its used NOR2 counted as used
test-spare-report:
	@mkdir -p $(BUILD)
	@if python3 flow/spare_report.py tests/cases/spare_far.def --table flow/spare_cells.tcl --bound 40 > $(BUILD)/spare_case.log; then \
	  cat $(BUILD)/spare_case.log; echo "spare report passed a register 50 um from every spare"; exit 1; fi
	@test $$(grep -c "^FAIL .*: register reg_far is .* um from the nearest free spare, over 40.0 um" $(BUILD)/spare_case.log) -eq 13 || \
	  { cat $(BUILD)/spare_case.log; echo "spare report missed a kind on tests/cases/spare_far.def"; exit 1; }
	@if python3 flow/spare_report.py tests/cases/spare_far.def --table flow/spare_cells.tcl --bound 40 --placed > $(BUILD)/spare_case.log; then \
	  cat $(BUILD)/spare_case.log; echo "spare report passed a register 50 um from every spare as placed"; exit 1; fi
	@if python3 flow/spare_report.py tests/cases/spare_short.def --table flow/spare_cells.tcl --bound 40 > $(BUILD)/spare_case.log; then \
	  cat $(BUILD)/spare_case.log; echo "spare report passed a cluster short of one spare"; exit 1; fi
	@grep -q "^FAIL nand2: 1 spares, the table gives 2 for 1 clusters" $(BUILD)/spare_case.log && \
	  grep -q "^nor2 .* 2 *1 *1 " $(BUILD)/spare_case.log || \
	  { cat $(BUILD)/spare_case.log; echo "spare report miscounted tests/cases/spare_short.def"; exit 1; }
	@echo "spare report fails on tests/cases/spare_far.def and spare_short.def, as expected"
