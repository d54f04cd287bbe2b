include tools/tools.mk

.PHONY: all synth floorplan place cts route final gds early
all: final

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).def
place: $(BUILD)/place/$(DESIGN).def
cts: $(BUILD)/cts/$(DESIGN).def
route: $(BUILD)/route/$(DESIGN).def
final: $(BUILD)/final/$(DESIGN).def
gds: $(BUILD)/final/$(DESIGN).gds

# stage inputs, whose content decides whether a stage runs again
flow_files = $(sort $(wildcard flow/*.tcl flow/*.mk))
inputs_synth = $(sort $(wildcard rtl/*.sv)) $(SYNTH_SCRIPT) constraints/$(DESIGN)_func.sdc tools/tools.mk
inputs_floorplan = $(BUILD)/synth/$(DESIGN).v constraints/$(DESIGN)_func.sdc tools/tools.mk tools/orfs.mk $(flow_files)
inputs_place = $(BUILD)/floorplan/$(DESIGN).odb $(flow_files)
inputs_cts = $(BUILD)/place/$(DESIGN).odb $(flow_files)
inputs_route = $(BUILD)/cts/$(DESIGN).odb $(flow_files)
inputs_final = $(BUILD)/route/$(DESIGN).odb $(flow_files)

# the stamp is rewritten only when the inputs' hashes change, after the inputs are built
.SECONDEXPANSION:
$(BUILD)/%/inputs.sha256: FORCE $$(inputs_$$*)
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.SECONDARY:
FORCE:

# synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { rm -f $<; tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

# layout stages: ORFS step names, then the database it leaves
orfs_steps_floorplan = do-1_synth do-floorplan
orfs_steps_place = do-place
orfs_steps_cts = do-cts
orfs_steps_route = do-route
orfs_steps_final = do-final
orfs_db_floorplan = 2_floorplan
orfs_db_place = 3_place
orfs_db_cts = 4_cts
orfs_db_route = 5_route
orfs_db_final = 6_final

$(ORFS_RESULTS)/1_2_yosys.v: $(BUILD)/synth/$(DESIGN).v constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	cp $< $@
	cp constraints/$(DESIGN)_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

$(BUILD)/floorplan/$(DESIGN).odb: $(ORFS_RESULTS)/1_2_yosys.v

$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.sha256
	$(ORFS) $(orfs_steps_$*) || { rm -f $<; exit 1; }
	cp $(ORFS_RESULTS)/$(orfs_db_$*).odb $@

$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb
	DB_FILE=$< DEF_FILE=$@ $(PNR_WRITE_DEF) > $(@D)/write_def.log 2>&1

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# constraints and taps on the placed design, before routing
early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out $(BUILD)/early

-include flow/check.mk
