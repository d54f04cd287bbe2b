CLOCK_DEF ?= $(BUILD)/cts/$(DESIGN).def
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_CASES := func-slow func-typical func-fast shift-slow shift-typical shift-fast
# extracted wires by corner, where a sign-off run has written them; placement estimates otherwise
CLOCK_SPEF_slow ?=
CLOCK_SPEF_typical ?=
CLOCK_SPEF_fast ?=
clock_library_slow := SS
clock_library_typical := TT
clock_library_fast := FF

clock_libs = $(foreach vt,LVT RVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
clock_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# one timer session per mode and corner, so that no corner's latency mixes into another's
clock_case = CLOCK_MODE=$(word 1,$(subst -, ,$(1))) CLOCK_CORNER=$(word 2,$(subst -, ,$(1))) \
  CLOCK_LIBS="$(call clock_libs,$(clock_library_$(word 2,$(subst -, ,$(1)))))" \
  CLOCK_LEFS="$(clock_lefs)" CLOCK_DEF=$(CLOCK_DEF) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
  CLOCK_SDC=$(PROJECT_ROOT)/constraints/$(DESIGN)_$(word 1,$(subst -, ,$(1))).sdc \
  CLOCK_TABLE=$(CLOCK_REPORT_DIR)/$(1).txt CLOCK_SPEF=$(CLOCK_SPEF_$(word 2,$(subst -, ,$(1))))

.PHONY: clock-report test-clock-report crossing-table test-crossing-table
# three cases at a time, each in a session of its own
CLOCK_JOBS ?= 3

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(CLOCK_JOBS) \
	  $(addprefix clock-report-,$(CLOCK_CASES)) CLOCK_DEF=$(CLOCK_DEF) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  CLOCK_SPEF_slow=$(CLOCK_SPEF_slow) CLOCK_SPEF_typical=$(CLOCK_SPEF_typical) CLOCK_SPEF_fast=$(CLOCK_SPEF_fast) || status=1; \
	cat $(foreach case,$(CLOCK_CASES),$(CLOCK_REPORT_DIR)/$(case).txt) > $(CLOCK_REPORT_DIR)/clock_skew.txt; \
	cat $(CLOCK_REPORT_DIR)/clock_skew.txt; exit $$status

clock-report-%:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@$(call clock_case,$*) openroad -no_splash -exit flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/$*.log 2>&1

# a placed design has no tree, so every insertion delay misses
test-clock-report:
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-report-func-slow CLOCK_DEF=$(BUILD)/place/$(DESIGN).def \
	  CLOCK_REPORT_DIR=$(BUILD)/clock_report_test
	grep -q MISS $(BUILD)/clock_report_test/func-slow.txt

# the hand-off table of crossing skew, from every case of the clock report, named by
# the run and commit of the layout that was measured
CROSSING_RUN ?=
CROSSING_COMMIT ?=
CROSSING_TABLE ?= doc/crossing_skew.rst

crossing-table:
	python3 flow/crossing_table.py --run "$(CROSSING_RUN)" --commit "$(CROSSING_COMMIT)" --out $(CROSSING_TABLE) \
	  $(foreach case,$(CLOCK_CASES),$(CLOCK_REPORT_DIR)/$(case).txt)

# three cases of six, one with a cut line, must fail and write no table
test-crossing-table:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/crossing_case.rst
	@if python3 flow/crossing_table.py --run case --commit case --out $(BUILD)/crossing_case.rst \
	  $(foreach case,$(CLOCK_CASES),tests/cases/crossing_report/$(case).txt) > $(BUILD)/crossing_case.log; then \
	  cat $(BUILD)/crossing_case.log; echo "crossing table passed a bad clock report"; exit 1; fi
	@grep -q "FAIL crossing table: .*shift-slow.txt:14: line not understood" $(BUILD)/crossing_case.log && \
	  grep -q "FAIL crossing table: case func-typical missing" $(BUILD)/crossing_case.log || \
	  { cat $(BUILD)/crossing_case.log; echo "crossing table failed for another reason"; exit 1; }
	@test ! -e $(BUILD)/crossing_case.rst || { echo "crossing table wrote a table from a bad clock report"; exit 1; }
	@echo "crossing table fails on tests/cases/crossing_report, as expected"
