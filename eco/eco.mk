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
eco_sources = $(sort $(wildcard rtl/*.sv tb/*.sv constraints/*.sdc)) eco/rtl.patch eco/bench.patch
$(ECO_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_sources) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints
	cp -r rtl tb constraints $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/bench.patch
	@touch $@

# synthesis of the changed RTL, with the release's script and settings
$(ECO)/synth/$(DESIGN).v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk
	@mkdir -p $(@D)
	$(ECO_SYNTH_RUN) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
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
