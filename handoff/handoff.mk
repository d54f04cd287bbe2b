.PHONY: handoff handoff-check test-handoff-check

# the layout that the views come from, and where they and their read-back go
HANDOFF_SOURCE ?= $(BUILD)/final
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
# the read-back of GDS and channels needs a Python with the klayout module
PYTHON_EXE ?= python3

handoff_cases := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_libs_func := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)
handoff_libs_shift := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_shift_$(corner).lib)
handoff_views := $(DESIGN).odb $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(DESIGN).v $(DESIGN)_physical.v \
  $(DESIGN).spef $(handoff_libs_func) $(handoff_libs_shift) $(foreach case,$(handoff_cases),$(DESIGN)_$(case).sdc)
handoff_checks := lef.pass wrapper.pass channels.pass gds.pass $(foreach case,$(handoff_cases),table_$(case).txt sdc_$(case).pass) \
  $(foreach mode,$(HANDOFF_MODES),netlist_$(mode).pass)

# where the layout came from, for the README
HANDOFF_LAYOUT_RUN ?= the layout in $(HANDOFF_SOURCE)
# the flow's own top signal layer, above which only the supply straps run
HANDOFF_TOP_SIGNAL_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/flow.mk)
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

handoff: handoff-check $(HANDOFF)/README.txt
	@cat $(HANDOFF)/README.txt

# each view records the commit that wrote it
handoff_origin = { echo "$$(git rev-parse HEAD) $$(if git diff --quiet HEAD -- . ':!build'; then echo clean; else echo modified; fi)" \
  > $@.origin; }

$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).odb: $(HANDOFF)/%: $(HANDOFF_SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@
	@$(handoff_origin)

# The constraints stand alone: every budget's reference register, which the
# project's constraints pick by procedure from the timed tree, is written out as
# its pin. Each corner's file is written in a session of that corner alone, as
# sign-off times each corner, since with both corners loaded the shift budgets took
# another reference register, 2.3 ps from the one chosen at SS alone.
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_$$(call handoff_mode,$$*).sdc $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef \
  handoff/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_CORNERS="$(call handoff_corner,$*)" HANDOFF_LIBS_$(call handoff_corner,$*)="$(call clock_libs,$(call handoff_corner,$*))" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v HANDOFF_TOP=$(DESIGN) HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef \
	  HANDOFF_PROJECT_SDC=$< HANDOFF_FILE=$@ sta -no_splash -exit handoff/handoff_sdc.tcl > $(basename $@)_sdc.log 2>&1 || \
	  { tail -5 $(basename $@)_sdc.log; rm -f $@; exit 1; }
	@$(handoff_origin)

handoff_view = HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_SOURCE)/$(DESIGN).odb HANDOFF_FILE=$@ \
  $(PNR) handoff/handoff.tcl > $(basename $@)_$(1).log 2>&1 || { tail -20 $(basename $@)_$(1).log; rm -f $@; exit 1; }; \
  $(handoff_origin)

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_SOURCE)/$(DESIGN).odb handoff/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_TOP_SIGNAL_LAYER=$(HANDOFF_TOP_SIGNAL_LAYER) $(call handoff_view,lef)

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_SOURCE)/$(DESIGN).odb handoff/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_view,netlist)

$(HANDOFF)/$(DESIGN)_physical.v: $(HANDOFF_SOURCE)/$(DESIGN).odb handoff/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_view,physical)

# The parasitics of the views and of every read-back are those of the sign-off
# run on the final layout, or, for a layout from elsewhere, extracted from the
# source database unless HANDOFF_PARASITICS names a file. ASAP7's extraction
# rules have one corner, so one file serves every corner.
HANDOFF_PARASITICS ?= $(if $(filter $(BUILD)/final,$(HANDOFF_SOURCE)),build/signoff/$(DESIGN)/parasitics/SS.spef)
ifeq ($(HANDOFF_PARASITICS),)
$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_SOURCE)/$(DESIGN).odb handoff/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(call handoff_view,spef)
else
$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_PARASITICS)
	@mkdir -p $(@D)
	cp $< $@
	@$(handoff_origin)
endif

# The timing views leave out the input driving cell, which the model would add
# to every arc from a port, and the derates, which the model put into its
# checks but not into its output arcs. The chip applies its own to the model.
# Each view is written in a session with its corner alone.
$(HANDOFF)/timing_views_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

handoff_liberty = HANDOFF_LIBS="$(call clock_libs,$(2))" HANDOFF_SDC=$(HANDOFF)/timing_views_$(1).sdc \
  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef $(call handoff_view,liberty)

$(addprefix $(HANDOFF)/,$(handoff_libs_func)): $(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef \
  $(HANDOFF)/timing_views_func.sdc handoff/handoff.tcl
	$(call handoff_liberty,func,$*)

$(addprefix $(HANDOFF)/,$(handoff_libs_shift)): $(HANDOFF)/$(DESIGN)_shift_%.lib: $(HANDOFF_SOURCE)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef \
  $(HANDOFF)/timing_views_shift.sdc handoff/handoff.tcl
	$(call handoff_liberty,shift,$*)

$(HANDOFF)/README.txt: $(addprefix $(HANDOFF)/,$(handoff_views)) $(addprefix $(HANDOFF_CHECK)/,$(handoff_checks)) \
  handoff/handoff_readme.py
	python3 handoff/handoff_readme.py --run "$(HANDOFF_LAYOUT_RUN)" --check $(HANDOFF_CHECK) $(addprefix $(HANDOFF)/,$(handoff_views)) > $@

# read-back of every view by the open tools

handoff-check: $(addprefix $(HANDOFF_CHECK)/,$(handoff_checks))
	@cat $(HANDOFF_CHECK)/*.pass
	@cat $(foreach case,$(handoff_cases),$(HANDOFF_CHECK)/table_$(case).txt) > $(HANDOFF_CHECK)/timing_table.txt

# a check passes only with its PASS line, and its log keeps every FAIL line
handoff_verdict = { status=$$?; grep -h -e '^FAIL' -e '^PASS' $(1) | head -20; \
  [ $$status -eq 0 ] && ! grep -q '^FAIL' $(1) && grep -h '^PASS' $(1) > $@; }

$(HANDOFF_CHECK)/%_reference.txt $(HANDOFF_CHECK)/%_wrapper.v: handoff/handoff_def.py
	@mkdir -p $(@D)
	python3 handoff/handoff_def.py $(HANDOFF_DEF_$*) --straps-above $(HANDOFF_TOP_SIGNAL_LAYER) \
	  --reference $(HANDOFF_CHECK)/$*_reference.txt --wrapper $(HANDOFF_CHECK)/$*_wrapper.v

HANDOFF_DEF_block := $(HANDOFF)/$(DESIGN).def
HANDOFF_DEF_case := tests/cases/handoff_case.def
$(HANDOFF_CHECK)/block_reference.txt: $(HANDOFF)/$(DESIGN).def

handoff_lef_check = HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(1) HANDOFF_REFERENCE=$(HANDOFF_CHECK)/$(2)_reference.txt \
  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(2)_wrapper.v HANDOFF_WRAPPER_TOP=$(3)_wrapper openroad -no_splash -exit handoff/handoff_lef.tcl

$(HANDOFF_CHECK)/lef.pass: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECK)/block_reference.txt handoff/handoff_lef.tcl
	@$(call handoff_lef_check,$<,block,$(DESIGN)) > $(HANDOFF_CHECK)/lef.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/lef.log)

# the block alone in a larger die, each pin joined to a port beyond its edge on the same layer
HANDOFF_WRAPPER_MARGIN := 2
# the router's own count of opens and dead ends, which the tools folder defines
HANDOFF_WIRING_FAULTS := tools/wiring_faults.tcl
handoff_wrapper = HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(1) HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(2)_wrapper.v \
  HANDOFF_WRAPPER_TOP=$(3)_wrapper HANDOFF_TOP_SIGNAL_LAYER=$(HANDOFF_TOP_SIGNAL_LAYER) HANDOFF_MARGIN=$(HANDOFF_WRAPPER_MARGIN) \
  HANDOFF_DRC=$(HANDOFF_CHECK)/$(2)_wrapper_drc.rpt HANDOFF_WIRING_FAULTS=$(HANDOFF_WIRING_FAULTS) $(PNR) handoff/handoff_wrapper.tcl

$(HANDOFF_CHECK)/wrapper.pass: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECK)/block_reference.txt handoff/handoff_wrapper.tcl $(HANDOFF_WIRING_FAULTS)
	@$(call handoff_wrapper,$<,block,$(DESIGN)) > $(HANDOFF_CHECK)/wrapper.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/wrapper.log)

# the layout's own metal where the abstract leaves a signal layer open
$(HANDOFF_CHECK)/channels.pass: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).lef handoff/handoff_channels.py \
  handoff/handoff_def.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) handoff/handoff_channels.py $< $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_CHECK)/channels.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECK)/channels.log)

$(HANDOFF_CHECK)/gds.pass: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def handoff/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) handoff/handoff_gds.py $< $(HANDOFF)/$(DESIGN).def > $(HANDOFF_CHECK)/gds.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECK)/gds.log)

# A case is a mode and a corner, such as func_SS.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_model = $(HANDOFF)/$(DESIGN)_$(if $(filter shift,$(call handoff_mode,$(1))),shift_)$(call handoff_corner,$(1)).lib

# port timing of each model in a wrapper against the block's own, flat with the extracted wires
handoff_ports = HANDOFF_SIDE=$(1) HANDOFF_LIBS="$(2)" HANDOFF_NETLIST=$(3) HANDOFF_TOP=$(4) \
  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef HANDOFF_SDC=$(6) HANDOFF_FIGURES=$(5) \
  sta -no_splash -exit handoff/handoff_ports.tcl

$(HANDOFF_CHECK)/model_%.txt: $$(call handoff_model,$$*) $(HANDOFF_CHECK)/block_wrapper.v handoff/handoff_ports.tcl \
  constraints/$(DESIGN)_$$(call handoff_mode,$$*).sdc
	$(call handoff_ports,model,$<,$(HANDOFF_CHECK)/block_wrapper.v,$(DESIGN)_wrapper,$@,$(lastword $^)) > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef handoff/handoff_ports.tcl handoff/handoff_gates.tcl \
  constraints/$(DESIGN)_$$(call handoff_mode,$$*).sdc
	@mkdir -p $(@D)
	$(call handoff_ports,flat,$(call clock_libs,$(call handoff_corner,$*)),$<,$(DESIGN),$@,$(lastword $^)) > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/table_%.txt: $(HANDOFF_CHECK)/model_%.txt $(HANDOFF_CHECK)/flat_%.txt handoff/handoff_compare.py
	@python3 handoff/handoff_compare.py --model $< --flat $(HANDOFF_CHECK)/flat_$*.txt --mode $(call handoff_mode,$*) \
	  --corner $(call handoff_corner,$*) --table $@.new > $(HANDOFF_CHECK)/table_$*.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECK)/table_$*.log) && mv $@.new $@

# Slack at every port with the stand-alone constraints against the project's,
# each in a session of its own on the same netlist and parasitics.
handoff_sdc_check = HANDOFF_SIDE=$(1) HANDOFF_LIBS="$(2)" HANDOFF_NETLIST=$(3) HANDOFF_TOP=$(4) HANDOFF_SPEF=$(5) \
  HANDOFF_SDC=$(6) HANDOFF_FIGURES=$(7) sta -no_splash -exit handoff/handoff_sdc_check.tcl

$(HANDOFF_CHECK)/sdc_project_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef handoff/handoff_sdc_check.tcl \
  constraints/$(DESIGN)_$$(call handoff_mode,$$*).sdc
	@mkdir -p $(@D)
	$(call handoff_sdc_check,project,$(call clock_libs,$(call handoff_corner,$*)),$<,$(DESIGN),$(HANDOFF)/$(DESIGN).spef,$(lastword $^),$@) \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/sdc_handoff_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef handoff/handoff_sdc_check.tcl \
  $(HANDOFF)/$(DESIGN)_$$*.sdc
	@mkdir -p $(@D)
	$(call handoff_sdc_check,handoff,$(call clock_libs,$(call handoff_corner,$*)),$<,$(DESIGN),$(HANDOFF)/$(DESIGN).spef,$(lastword $^),$@) \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/sdc_%.pass: $(HANDOFF_CHECK)/sdc_project_%.txt $(HANDOFF_CHECK)/sdc_handoff_%.txt handoff/handoff_sdc_compare.py
	@python3 handoff/handoff_sdc_compare.py --project $< --handoff $(HANDOFF_CHECK)/sdc_handoff_$*.txt \
	  --case "$(call handoff_mode,$*) $(call handoff_corner,$*)" --table $(HANDOFF_CHECK)/sdc_table_$*.txt \
	  > $(HANDOFF_CHECK)/sdc_$*.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/sdc_$*.log)

# The filler, tap and decap cells are absent from the functional netlist, so
# their nets are not either. Tie cells drive their pin by abutment, so their
# nets carry no wire.
HANDOFF_UNANNOTATED := TIEHI* TIELO*

handoff_netlist = HANDOFF_MODE=$(1) HANDOFF_LIBS="$(call clock_libs,SS)" HANDOFF_NETLIST=$(2) HANDOFF_TOP=$(3) \
  HANDOFF_SPEF=$(4) HANDOFF_SDC=$(5) HANDOFF_UNANNOTATED="$(HANDOFF_UNANNOTATED)" \
  sta -no_splash -exit handoff/handoff_netlist.tcl

# the netlist is read with the SS libraries, so each mode's constraints at SS go with it
$(HANDOFF_CHECK)/netlist_%.pass: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_%_SS.sdc handoff/handoff_netlist.tcl handoff/handoff_gates.tcl
	@mkdir -p $(@D)
	@$(call handoff_netlist,$*,$<,$(DESIGN),$(HANDOFF)/$(DESIGN).spef,$(HANDOFF)/$(DESIGN)_$*_SS.sdc) \
	  > $(HANDOFF_CHECK)/netlist_$*.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/netlist_$*.log)

# Each check must fail on its bad case, for the reason that its message gives.
handoff_case = if ( $(1) ) > $(HANDOFF_CHECK)/case_$(2).log 2>&1; then \
  echo "handoff check $(2) passed a bad case"; exit 1; fi; \
  grep -q -e "$(3)" $(HANDOFF_CHECK)/case_$(2).log || \
  { cat $(HANDOFF_CHECK)/case_$(2).log; echo "handoff check $(2) failed for another reason"; exit 1; }; \
  echo "handoff check $(2) fails on its bad case, as expected"

handoff_sdc_case = $(call handoff_sdc_check,$(1),$(call clock_libs,SS),tests/cases/handoff_sdc_case.v,handoff_sdc_case,,$(2),$(HANDOFF_CHECK)/case_sdc_$(1).txt)

test-handoff-check: $(HANDOFF_CHECK)/case_reference.txt
	@$(call handoff_case,$(call handoff_lef_check,tests/cases/handoff_pin_missing.lef,case,handoff_case),lef,FAIL lef: pin trig_out missing)
	@$(call handoff_case,$(call handoff_lef_check,tests/cases/handoff_pin_blocked.lef,case,handoff_case),lef_channel,FAIL lef: pin trig_in has no channel to the north edge)
	@$(call handoff_case,$(call handoff_wrapper,tests/cases/handoff_pin_blocked.lef,case,handoff_case),wrapper,FAIL wrapper: 1 wires within spacing of an obstruction on their pin's layer: trig_in)
	@$(call handoff_case,$(call handoff_ports,model,tests/cases/handoff_port_missing.lib,$(HANDOFF_CHECK)/case_wrapper.v,handoff_case_wrapper,$(HANDOFF_CHECK)/case_model.txt,constraints/$(DESIGN)_func.sdc),model,FAIL model: port trig_out reaches no pin)
	@$(call handoff_case,python3 handoff/handoff_compare.py --model tests/cases/handoff_model_figures.txt \
	  --flat tests/cases/handoff_block_figures.txt --mode func --corner case --table $(HANDOFF_CHECK)/case_table.txt,compare,FAIL func case west probe hold)
	@$(call handoff_case,$(call handoff_netlist,case,tests/cases/handoff_unlinked.v,handoff_case,/dev/null,/dev/null),netlist,without a cell in the libraries)
	@$(call handoff_case,$(PYTHON_EXE) handoff/handoff_gds.py tests/cases/handoff_wrong_top.gds.txt tests/cases/handoff_case.def,gds,FAIL gds: top cell)
	@$(call handoff_case,$(PYTHON_EXE) handoff/handoff_channels.py tests/cases/handoff_channel_stray.gds.txt tests/cases/handoff_case.def \
	  tests/cases/handoff_pin_missing.lef,channels,FAIL channels: M5 metal at .* touches no pin)
	@$(call handoff_case,$(call handoff_sdc_case,project,tests/cases/handoff_sdc_project.sdc) && \
	  $(call handoff_sdc_case,handoff,tests/cases/handoff_sdc_budget.sdc) && \
	  python3 handoff/handoff_sdc_compare.py --project $(HANDOFF_CHECK)/case_sdc_project.txt --handoff $(HANDOFF_CHECK)/case_sdc_handoff.txt \
	  --case case --table $(HANDOFF_CHECK)/case_sdc_table.txt,sdc,FAIL sdc case: link_rx setup slack 357.9 ps with the hand-off constraints)
	@$(call handoff_case,$(call handoff_sdc_case,handoff,tests/cases/handoff_sdc_project.sdc),sdc_alone,FAIL sdc: tests/cases/handoff_sdc_project.sdc does not stand alone)

.SECONDARY: $(foreach case,$(handoff_cases),$(HANDOFF_CHECK)/model_$(case).txt $(HANDOFF_CHECK)/flat_$(case).txt \
  $(HANDOFF_CHECK)/sdc_project_$(case).txt $(HANDOFF_CHECK)/sdc_handoff_$(case).txt)
