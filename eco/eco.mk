# release 1.4: metal-only change on the routed release 1.3 database
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_ORFS_WORK := $(PROJECT_ROOT)/$(ECO)/orfs
ECO_RESULTS := $(ECO_ORFS_WORK)/results/asap7/$(DESIGN)/base
# the release database; CI takes its routed stage, which differs only by fill
ECO_BASE_STAGE ?= final
ECO_BASE := $(BUILD)/$(ECO_BASE_STAGE)/$(DESIGN)

.PHONY: eco-src eco-synth eco-map eco test-eco-bench-status
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth/$(DESIGN).v
eco-map: $(ECO)/edits.tcl
eco: $(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).odb $(ECO)/final/$(DESIGN).gds $(ECO)/synth/$(DESIGN).v \
  $(ECO)/dft/$(DESIGN).v

# a copy of the release sources with the change applied
eco_sources = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/reset_x/*.sv constraints/*.sdc)) \
  eco/rtl.patch eco/bench.patch eco/tests.patch
$(ECO_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_sources) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb constraints $(ECO_SRC)/
	cp -r tests/reset_x $(ECO_SRC)/tests/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/bench.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tests.patch
	@touch $@

# the testbench must fail a LINK_STATUS that shows each update one step late
ECO_BENCH_CASE := $(ECO)/bench_case
test-eco-bench-status: $(ECO_SRC)/applied $(CELL_MODELS)
	@rm -rf $(ECO_BENCH_CASE) && mkdir -p $(ECO_BENCH_CASE) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BENCH_CASE)/
	@patch -s -p2 -d $(ECO_BENCH_CASE)/rtl < tests/cases/bench_status_late_step.patch
	@$(call bench_copy_sim,$(ECO_BENCH_CASE),status_read,12) > $(ECO_BENCH_CASE)/case.log 2>&1; \
	  if grep -q "^BENCH PASS" $(ECO_BENCH_CASE)/case.log; then \
	    tail -5 $(ECO_BENCH_CASE)/case.log; echo "testbench passed a LINK_STATUS one step late"; exit 1; fi
	@grep -q "ERROR .*LINK_STATUS.*taken at" $(ECO_BENCH_CASE)/case.log || \
	  { tail -20 $(ECO_BENCH_CASE)/case.log; echo "testbench failed for another reason"; exit 1; }
	@echo "testbench fails on tests/cases/bench_status_late_step.patch, as expected"

# synthesis of the changed RTL, with the release's script and settings, for the
# equivalence of the ECO netlist
$(ECO)/synth/$(DESIGN).v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk
	@mkdir -p $(@D)
	( $(ECO_SYNTH_RUN) ) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }

# the change mapped onto free spares of the release database
$(ECO)/edits.tcl: $(ECO_BASE).def eco/changes.txt eco/eco_map.py
	@mkdir -p $(@D)
	python3 eco/eco_map.py --def $(ECO_BASE).def --changes eco/changes.txt \
	  --tcl $@.new --summary $(ECO)/patch.json --nets $(ECO)/nets.txt > $(ECO)/map.log || { cat $(ECO)/map.log; exit 1; }
	@tail -1 $(ECO)/map.log
	@mv $@.new $@

# the edits on the release database, and the metal-only route of the changed nets
$(ECO)/patched.def: $(ECO)/edits.tcl eco/eco_edit.tcl $(ECO_BASE).odb
	ECO_BASE_DB=$(ECO_BASE).odb ECO_EDITS=$(ECO)/edits.tcl ECO_NETS=$(ECO)/nets.txt \
	  ECO_PATCHED_DEF=$@.new $(ECO_ROUTE_RUN) eco/eco_edit.tcl > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; exit 1; }
	@grep "^eco edit" $(ECO)/edit.log
	@mv $@.new $@

$(ECO)/final/$(DESIGN).def: $(ECO)/patched.def eco/route_changed.tcl eco/splice_routes.py eco/route_check.tcl eco/route_diff.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory eco-route ECO_DEF_IN=$(ECO)/patched.def ECO_NETS=$(ECO)/nets.txt ECO_DEF_OUT=$@.new \
	  ECO_BASE_DEF=$(ECO_BASE).def
	@mv $@.new $@

# a database of the ECO layout for the own scripts, and its GDS through the flow's merge
$(ECO)/final/$(DESIGN).odb: $(ECO)/final/$(DESIGN).def eco/eco_db.tcl
	ECO_DEF=$< ECO_DB=$@ $(ECO_ROUTE_RUN) eco/eco_db.tcl > $(@D)/db.log 2>&1 || { tail -20 $(@D)/db.log; exit 1; }

$(ECO)/final/$(DESIGN).gds: $(ECO)/final/$(DESIGN).def
	@mkdir -p $(ECO_RESULTS) $(ECO_ORFS_WORK)/logs/asap7/$(DESIGN)/base
	cp $< $(ECO_RESULTS)/6_final.def
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) do-gds > $(ECO)/final/gds.log 2>&1 || { tail -30 $(ECO)/final/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_merged.gds $@

# the ECO netlist, scan chains included, for the scan shift simulation
$(ECO)/dft/$(DESIGN).v: $(ECO)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(DFT_WRITE_NETLIST) > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }

# the changed nets alone differ from the release layout, and every cell is where it was
.PHONY: eco-route-diff eco-layers test-layer-diff
eco-route-diff: $(ECO)/final/$(DESIGN).def
	python3 eco/route_diff.py $(ECO_BASE).def $< $(BUILD)/eco_route/routed_nets.txt > $(ECO)/route_diff.log; \
	  status=$$?; grep -v "^  " $(ECO)/route_diff.log; exit $$status

# sign-off of the ECO: the command on its configuration, then the project's own scripts on its layout
eco_signoff_parts = eco-command eco-route-diff eco-layers eco-scan-sim eco-reset-x-sim eco-slvt-share eco-clock-report \
  eco-idle-ratio eco-hold-count eco-spare-report
# ECO_SIGNOFF_ARGS = --record lets a run write the ECO's rows of runs/signoff.csv
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
signoff_eco-command = $(SIGNOFF) run signoff/$(DESIGN)_eco.toml $(ECO_SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_eco
signoff_eco-route-diff = $(MAKE) --no-print-directory eco-route-diff
signoff_eco-layers = $(MAKE) --no-print-directory eco-layers
signoff_eco-scan-sim = $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO)/dft/$(DESIGN).v
signoff_eco-reset-x-sim = $(MAKE) --no-print-directory reset-x-sim RESET_X_RTL=$(ECO_SRC)/rtl \
  RESET_X_FILES="$(CELL_MODELS) $(SIM_MODELS) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(DESIGN_FILES)) $(ECO_SRC)/tests/reset_x/reset_x_tb.sv"
signoff_eco-slvt-share = $(MAKE) --no-print-directory slvt-share SLVT_DESIGN=$(ECO)/final/$(DESIGN).def
signoff_eco-clock-report = $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO)/final/$(DESIGN).def \
  CLOCK_REPORT_DIR=$(ECO)/clock_report CLOCK_SPEF_slow=build/signoff/$(DESIGN)_eco/parasitics/SS.spef \
  CLOCK_SPEF_typical=build/signoff/$(DESIGN)_eco/parasitics/TT.spef CLOCK_SPEF_fast=build/signoff/$(DESIGN)_eco/parasitics/FF.spef
signoff_eco-idle-ratio = $(MAKE) --no-print-directory power-windows idle-ratio POWER_CONFIG=signoff/$(DESIGN)_eco.toml \
  IDLE_FULL_REPORT=build/power_eco/full/report.json IDLE_IDLE_REPORT=build/power_eco/idle/report.json
signoff_eco-hold-count = $(MAKE) --no-print-directory hold-count HOLD_DESIGN=$(ECO)/final/$(DESIGN).def
# the change uses spares, so the bound holds over the spares as placed, and the report
# gives the farthest free spare of each kind for the next change
signoff_eco-spare-report = $(MAKE) --no-print-directory spare-report SPARE_DESIGN=$(ECO)/final/$(DESIGN).def SPARE_ARGS=--placed

# layers that differ between the release and the ECO GDS, which tell which masks change
eco-layers: $(ECO)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds
	python3 eco/layer_diff.py $(BUILD)/final/$(DESIGN).gds $< > $(ECO)/layers.log; status=$$?; cat $(ECO)/layers.log; exit $$status

# a change on M2 and V1 must pass, one on the gate layer and a moved cell must fail
LAYER_CASE := $(ECO)/layer_case
test-layer-diff:
	@mkdir -p $(LAYER_CASE)
	@python3 tests/cases/layer_diff_case.py $(LAYER_CASE)
	@python3 eco/layer_diff.py $(LAYER_CASE)/layer_base.gds $(LAYER_CASE)/layer_metal.gds > $(LAYER_CASE)/metal.log || \
	  { cat $(LAYER_CASE)/metal.log; echo "layer comparison failed a change on M2 and V1"; exit 1; }
	@grep -q "differing 2: M2 20/0, V1 21/0" $(LAYER_CASE)/metal.log || \
	  { cat $(LAYER_CASE)/metal.log; echo "layer comparison missed M2 or V1"; exit 1; }
	@if python3 eco/layer_diff.py $(LAYER_CASE)/layer_base.gds $(LAYER_CASE)/layer_gate.gds > $(LAYER_CASE)/gate.log; then \
	  cat $(LAYER_CASE)/gate.log; echo "layer comparison passed a change on the gate layer"; exit 1; fi
	@grep -q "^FAIL base layer 7/0 differs" $(LAYER_CASE)/gate.log || \
	  { cat $(LAYER_CASE)/gate.log; echo "layer comparison failed the gate case for another reason"; exit 1; }
	@if python3 eco/layer_diff.py $(LAYER_CASE)/layer_base.gds $(LAYER_CASE)/layer_moved.gds > $(LAYER_CASE)/moved.log; then \
	  cat $(LAYER_CASE)/moved.log; echo "layer comparison passed a moved cell"; exit 1; fi
	@grep -q "^FAIL placed cells differ" $(LAYER_CASE)/moved.log || \
	  { cat $(LAYER_CASE)/moved.log; echo "layer comparison failed the moved cell for another reason"; exit 1; }
	@echo "layer comparison fails on a gate-layer change and a moved cell, and passes a metal change"

# hand-off views of release 1.4, from the ECO database with its sign-off parasitics
.PHONY: eco-handoff
eco-handoff: eco
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO)/final HANDOFF=$(ECO)/handoff HANDOFF_CHECK=$(ECO)/handoff_check \
	  HANDOFF_PARASITICS=build/signoff/$(DESIGN)_eco/parasitics/SS.spef HANDOFF_LAYOUT_RUN="the release 1.4 ECO layout in $(ECO)/final"

# the ECO's own scripts alone, without the sign-off command, on its layout and the
# parasitics of the last sign-off run of its configuration
.PHONY: eco-checks
eco-checks: eco $(CELL_MODELS)
	@mkdir -p build/signoff
	@rm -f build/signoff/summary_eco_checks.txt
	@$(foreach part,$(filter-out eco-command,$(eco_signoff_parts)),start=$$(date +%s); \
	  if ( $(signoff_$(part)) ) > build/signoff/$(part).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(part) ($$(( $$(date +%s) - start )) s): $$(tail -n 1 build/signoff/$(part).log)" >> build/signoff/summary_eco_checks.txt;) true
	@cat build/signoff/summary_eco_checks.txt

# the project's own equivalence of the ECO netlist with the changed RTL, guided by the
# release synthesis, whose structure the ECO netlist keeps outside the change
$(ECO)/final/$(DESIGN).v: $(ECO)/final/$(DESIGN).odb
	DB_FILE=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

.PHONY: eco-equiv
eco-equiv: $(ECO)/final/$(DESIGN).v $(ECO_SRC)/applied
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO)/final/$(DESIGN).v EQUIV_DIR=$(ECO)/equiv \
	  EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH=$(BUILD)/synth
