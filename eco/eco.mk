# release 1.1: functional ECO on the routed release 1.0 database
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_ORFS_WORK := $(PROJECT_ROOT)/$(ECO)/orfs
ECO_RESULTS := $(ECO_ORFS_WORK)/results/asap7/$(DESIGN)/base
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

.PHONY: eco-src eco-synth eco-patch eco-route eco-final eco
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth/$(DESIGN).v
eco-patch: $(ECO)/patch.tcl
eco-route: $(ECO)/route/$(DESIGN).odb
eco-final: $(ECO)/final/$(DESIGN).def
eco: $(ECO)/final/$(DESIGN).def $(ECO)/final/$(DESIGN).gds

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

# synthesis of the changed RTL, with the release's script and settings
$(ECO)/synth/$(DESIGN).v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk
	@mkdir -p $(@D)
	( $(ECO_SYNTH_RUN) ) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO)/synth/synth.log

# the release database's netlist, and the patch against it
$(ECO)/start.v: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(DFT_WRITE_NETLIST) > $(ECO)/start_netlist.log 2>&1 || { cat $(ECO)/start_netlist.log; exit 1; }

$(ECO)/patch.tcl: $(ECO)/synth/$(DESIGN).v $(ECO)/start.v $(BUILD)/synth/$(DESIGN).v eco/eco_patch.py eco/targets.txt \
  tests/scan/scan_chains.py
	python3 eco/eco_patch.py --targets eco/targets.txt --old $(BUILD)/synth/$(DESIGN).v --new $(ECO)/synth/$(DESIGN).v \
	  --database $(ECO)/start.v --lef $(ECO_LEFS) --tcl $@.new --summary $(ECO)/patch.json
	@mv $@.new $@

# the patch placed and routed on the release database
$(ECO)/route/$(DESIGN).odb: $(ECO)/patch.tcl eco/eco.tcl $(BUILD)/final/$(DESIGN).odb flow/route_layers.tcl
	@mkdir -p $(@D) $(ECO_RESULTS)
	cp $(BUILD)/final/$(DESIGN).odb $(ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_PATCH=$(PROJECT_ROOT)/$(ECO)/patch.tcl ECO_REPORT=$(PROJECT_ROOT)/$(ECO)/route/report.txt \
	  ECO_ROUTE_LAYERS=$(PROJECT_ROOT)/flow/route_layers.tcl > $(ECO)/route/eco.log 2>&1 \
	  || { tail -30 $(ECO)/route/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $@

# the final stage and GDS of the flow, on the ECO database
$(ECO)/final/$(DESIGN).odb: $(ECO)/route/$(DESIGN).odb
	@mkdir -p $(@D)
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) do-final > $(ECO)/final/final.log 2>&1 || { tail -30 $(ECO)/final/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO)/final/$(DESIGN).def: $(ECO)/final/$(DESIGN).odb
	DB_FILE=$< DEF_FILE=$@ $(PNR_WRITE_DEF) > $(@D)/write_def.log 2>&1

$(ECO)/final/$(DESIGN).gds: $(ECO)/final/$(DESIGN).odb
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) do-gds > $(ECO)/final/gds.log 2>&1 || { tail -30 $(ECO)/final/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# the ECO netlist, scan chains included, and its equivalence with the changed RTL
$(ECO)/final/$(DESIGN).v: $(ECO)/final/$(DESIGN).odb
	DB_FILE=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

.PHONY: eco-equiv
eco-equiv: $(ECO)/final/$(DESIGN).v $(ECO)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO)/final/$(DESIGN).v EQUIV_DIR=$(ECO)/equiv \
	  EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH=$(ECO)/synth

# the removed gates that the configuration's [frozen] table lists
.PHONY: eco-except eco-except-check test-eco-except-check
eco-except: $(ECO)/patch.tcl
	python3 eco/frozen_except.py $(ECO)/patch.json signoff/$(DESIGN)_eco1.toml --write

eco-except-check: $(ECO)/patch.tcl
	python3 eco/frozen_except.py $(ECO)/patch.json signoff/$(DESIGN)_eco1.toml --check

test-eco-except-check:
	@python3 eco/frozen_except.py tests/cases/eco_patch_summary.json signoff/$(DESIGN)_eco1.toml --check > $(ECO)/except_case.log 2>&1; \
	  status=$$?; cat $(ECO)/except_case.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL .* the patch removes 2:" $(ECO)/except_case.log

# the ECO netlist for the scan shift simulation, and the reset simulation on it
$(ECO)/dft/$(DESIGN).v: $(ECO)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	DB_FILE=$< NETLIST_FILE=$@ $(DFT_WRITE_NETLIST) > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }

ECO_RESET_X_FILES = $(CELL_MODELS) $(SIM_MODELS) $(ECO)/dft/$(DESIGN).v $(ECO_SRC)/tests/reset_x/reset_x_tb.sv

.PHONY: eco-scan-sim eco-reset-x-sim
eco-scan-sim: $(ECO)/dft/$(DESIGN).v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO)/dft/$(DESIGN).v

eco-reset-x-sim: $(ECO)/dft/$(DESIGN).v $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-x-sim RESET_X_FILES="$(ECO_RESET_X_FILES)" RESET_X_LOGS=$(ECO)/dft/reset_x

# sign-off of the ECO: the command on its configuration, then the project's own scripts on its layout
eco_signoff_parts = eco-command eco-except eco-scan-sim eco-reset-x-sim eco-slvt-share eco-clock-report eco-idle-ratio
ECO_SIGNOFF_ARGS ?=
signoff_eco-command = $(SIGNOFF) run signoff/$(DESIGN)_eco1.toml $(ECO_SIGNOFF_ARGS) --out build/signoff/$(DESIGN)_eco1
signoff_eco-except = $(MAKE) --no-print-directory eco-except-check
signoff_eco-scan-sim = $(MAKE) --no-print-directory eco-scan-sim
signoff_eco-reset-x-sim = $(MAKE) --no-print-directory eco-reset-x-sim
signoff_eco-slvt-share = $(MAKE) --no-print-directory slvt-share SLVT_DESIGN=$(ECO)/final/$(DESIGN).def
signoff_eco-clock-report = $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO)/final/$(DESIGN).def \
  CLOCK_REPORT_DIR=$(ECO)/clock_report CLOCK_SPEF_slow=build/signoff/$(DESIGN)_eco1/parasitics/SS.spef \
  CLOCK_SPEF_typical=build/signoff/$(DESIGN)_eco1/parasitics/TT.spef CLOCK_SPEF_fast=build/signoff/$(DESIGN)_eco1/parasitics/FF.spef
eco_power = POWER_CONFIG=signoff/$(DESIGN)_eco1.toml IDLE_FULL_REPORT=build/power_eco/full/report.json \
  IDLE_IDLE_REPORT=build/power_eco/idle/report.json
signoff_eco-idle-ratio = $(MAKE) --no-print-directory power-windows idle-ratio $(eco_power)
