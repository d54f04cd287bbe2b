include tools/tools.mk
include tools/equiv.mk

.PHONY: all synth floorplan place cts route final gds early ci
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

# The stamp is rewritten only when the inputs' hashes change, after the inputs
# are built. The rules are static patterns, since make uses an implicit rule
# only once in a chain and each stage builds on the one before.
layout_stages = floorplan place cts route final
.SECONDEXPANSION:
$(foreach stage,synth $(layout_stages),$(BUILD)/$(stage)/inputs.sha256): $(BUILD)/%/inputs.sha256: FORCE $$(inputs_$$*)
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
.SECONDARY:
FORCE:

# synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { rm -f $<; tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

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

$(foreach stage,$(layout_stages),$(BUILD)/$(stage)/$(DESIGN).odb): $(BUILD)/%/$(DESIGN).odb: $(BUILD)/%/inputs.sha256
	$(ORFS) $(orfs_steps_$*) || { rm -f $<; exit 1; }
	cp $(ORFS_RESULTS)/$(orfs_db_$*).odb $@

$(foreach stage,$(layout_stages),$(BUILD)/$(stage)/$(DESIGN).def): $(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb
	DB_FILE=$< DEF_FILE=$@ $(PNR_WRITE_DEF) > $(@D)/write_def.log 2>&1

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# slack by clock after routing, on extracted wires
$(BUILD)/route/timing.txt: $(BUILD)/route/$(DESIGN).odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_route \
	  REPORT_DB=5_route.odb REPORT_SDC=5_route.sdc REPORT_PARASITICS=extract REPORT_SPEF=$(abspath $(@D))/$(DESIGN).spef \
	  > $(@D)/report_clocks.log 2>&1
	grep '^clocks:' $(@D)/report_clocks.log > $@

# constraints and taps on the placed design, before routing
early: $(BUILD)/place/$(DESIGN).def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out $(BUILD)/early

-include flow/check.mk

# continuous integration
# Three lanes run side by side at pinned core counts: the bench with its mutants and
# coverage (4 cores), the early constraint check on the placed design (3), and the
# flow through routing with the checks of its results (8, then 6 for equivalence).
# Every step runs, even after a failure, and prints one line. Its log is in build/ci/.
ci_lane_function = lock function
ci_lane_early = early
ci_lane_route = route floorplan route-check equiv own-checks handoff-cases
ci_lock = $(SIGNOFF) lock
ci_function = $(MAKE) --no-print-directory bench-src && \
  $(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function
ci_place = $(MAKE) --no-print-directory -j1 place
ci_early = $(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def -j 3 --out build/ci/early
ci_route = $(MAKE) --no-print-directory -j1 route
ci_handoff-cases = $(MAKE) --no-print-directory test-handoff-check && echo "hand-off read-back fails on each bad case"
ci_floorplan = $(MAKE) --no-print-directory check-floorplan test-check-floorplan
ci_routed = test -f $(BUILD)/route/$(DESIGN).odb || { echo "no routed database"; exit 1; }
ci_route-check = $(ci_routed); $(MAKE) --no-print-directory check-route test-check-route
ci_equiv = $(ci_routed); $(MAKE) --no-print-directory equiv
ci_own-checks = $(MAKE) --no-print-directory reset-x-sim test-reset-x-sim test-bench-trig-clk test-bench-status \
  test-slvt-share test-cell-leakage test-idle-ratio test-power-table test-crossing-table test-hold-count \
  test-threshold-swap test-spare-report && echo "reset simulation and own checks pass"

ci_step = start=$$(date +%s); \
  if ( $(ci_$(1)) ) > build/ci/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s): $$(tail -n 1 build/ci/$(1).log)" | tee -a build/ci/summary.txt;
ci_lane = $(foreach step,$(ci_lane_$(1)),$(call ci_step,$(step)))

ci:
	@mkdir -p build/ci
	@rm -f build/ci/summary.txt
	@ci_start=$$(date +%s); \
	( $(call ci_lane,function) ) & function=$$!; \
	$(call ci_step,place) \
	( $(call ci_lane,early) ) & early=$$!; \
	( $(call ci_lane,route) ); \
	wait $$function $$early; \
	passed=$$(grep -c '^PASS' build/ci/summary.txt); failed=$$(grep -c '^FAIL' build/ci/summary.txt); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - ci_start )) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words place $(ci_lane_function) $(ci_lane_early) $(ci_lane_route))
-include flow/clock.mk
-include handoff/handoff.mk
-include tests/tests.mk

# sign-off: the command on the final layout, then the project's own scripts, each part
# after the other. Every part runs; the target fails if any part failed or did not
# report. The command compares its figures with the committed runs/signoff.csv, which
# only signoff-record writes. SIGNOFF_ARGS = --release holds it to the release bars.
signoff_parts = command scan-sim reset-x-sim slvt-share clock-report idle-ratio hold-count spare-report
SIGNOFF_ARGS ?=
signoff_command = $(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN)
signoff_scan-sim = $(MAKE) --no-print-directory scan-sim SCAN_DB=$(BUILD)/final/$(DESIGN).odb
signoff_reset-x-sim = $(MAKE) --no-print-directory reset-x-sim
signoff_slvt-share = $(MAKE) --no-print-directory slvt-share
signoff_clock-report = $(MAKE) --no-print-directory clock-report CLOCK_DEF=$(BUILD)/final/$(DESIGN).def \
  CLOCK_SPEF_slow=build/signoff/$(DESIGN)/parasitics/SS.spef CLOCK_SPEF_typical=build/signoff/$(DESIGN)/parasitics/TT.spef \
  CLOCK_SPEF_fast=build/signoff/$(DESIGN)/parasitics/FF.spef
signoff_idle-ratio = $(MAKE) --no-print-directory power-windows idle-ratio
signoff_hold-count = $(MAKE) --no-print-directory hold-count
signoff_spare-report = $(MAKE) --no-print-directory spare-report

.PHONY: signoff signoff-record
signoff: final gds bench-src $(CELL_MODELS)
	@mkdir -p build/signoff
	@rm -f build/signoff/summary.txt
	@$(foreach part,$(signoff_parts),start=$$(date +%s); \
	  if ( $(signoff_$(part)) ) > build/signoff/$(part).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(part) ($$(( $$(date +%s) - start )) s): $$(tail -n 1 build/signoff/$(part).log)" >> build/signoff/summary.txt;) true
	@cat build/signoff/summary.txt
	@test $$(grep -c '^PASS' build/signoff/summary.txt) -eq $(words $(signoff_parts))

# after a change that moves the figures: the rows of runs/signoff.csv, which are then committed
signoff-record: final gds bench-src
	$(SIGNOFF) run signoff/$(DESIGN).toml --record --out build/signoff/$(DESIGN)
