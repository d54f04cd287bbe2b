.PHONY: handoff handoff-check test-handoff-check

# the layout that the views come from, and where they and their read-back go
HANDOFF_SOURCE ?= $(BUILD)/final
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
handoff_views := $(DESIGN).odb $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(DESIGN).v $(DESIGN)_physical.v \
  $(DESIGN).spef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
handoff_checks := lef.pass gds.pass $(foreach corner,$(HANDOFF_CORNERS),table_$(corner).txt) \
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

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@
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

# The parasitics of the views and of every read-back are extracted from the
# source database, or copied from HANDOFF_PARASITICS where a sign-off run has
# extracted them.
HANDOFF_PARASITICS ?=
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
$(HANDOFF)/timing_views.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/timing_views.sdc handoff/handoff.tcl
	HANDOFF_LIBS="$(call clock_libs,$*)" HANDOFF_SDC=$(HANDOFF)/timing_views.sdc HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef \
	  $(call handoff_view,liberty)

$(HANDOFF)/README.txt: $(addprefix $(HANDOFF)/,$(handoff_views)) $(addprefix $(HANDOFF_CHECK)/,$(handoff_checks)) \
  handoff/handoff_readme.py
	python3 handoff/handoff_readme.py --run "$(HANDOFF_LAYOUT_RUN)" --check $(HANDOFF_CHECK) $(addprefix $(HANDOFF)/,$(handoff_views)) > $@

# read-back of every view by the open tools

handoff-check: $(addprefix $(HANDOFF_CHECK)/,$(handoff_checks))
	@cat $(HANDOFF_CHECK)/*.pass
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/table_$(corner).txt) > $(HANDOFF_CHECK)/timing_table.txt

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

$(HANDOFF_CHECK)/gds.pass: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def handoff/handoff_gds.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) handoff/handoff_gds.py $< $(HANDOFF)/$(DESIGN).def > $(HANDOFF_CHECK)/gds.log 2>&1; \
	  $(call handoff_verdict,$(HANDOFF_CHECK)/gds.log)

# port timing of each model in a wrapper against the block's own, flat with the extracted wires
handoff_ports = HANDOFF_SIDE=$(1) HANDOFF_LIBS="$(2)" HANDOFF_NETLIST=$(3) HANDOFF_TOP=$(4) \
  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef HANDOFF_SDC=constraints/$(DESIGN)_func.sdc HANDOFF_FIGURES=$(5) \
  sta -no_splash -exit handoff/handoff_ports.tcl

$(HANDOFF_CHECK)/model_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF_CHECK)/block_wrapper.v handoff/handoff_ports.tcl constraints/$(DESIGN)_func.sdc
	$(call handoff_ports,model,$<,$(HANDOFF_CHECK)/block_wrapper.v,$(DESIGN)_wrapper,$@) > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef handoff/handoff_ports.tcl handoff/handoff_gates.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	$(call handoff_ports,flat,$(call clock_libs,$*),$<,$(DESIGN),$@) > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/table_%.txt: $(HANDOFF_CHECK)/model_%.txt $(HANDOFF_CHECK)/flat_%.txt handoff/handoff_compare.py
	@python3 handoff/handoff_compare.py --model $< --flat $(HANDOFF_CHECK)/flat_$*.txt --corner $* --table $@.new \
	  > $(HANDOFF_CHECK)/table_$*.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/table_$*.log) && mv $@.new $@

# The filler, tap and decap cells are absent from the functional netlist, so
# their nets are not either. Tie cells drive their pin by abutment, so their
# nets carry no wire.
HANDOFF_UNANNOTATED := TIEHI* TIELO*

handoff_netlist = HANDOFF_MODE=$(1) HANDOFF_LIBS="$(call clock_libs,SS)" HANDOFF_NETLIST=$(2) HANDOFF_TOP=$(3) \
  HANDOFF_SPEF=$(4) HANDOFF_SDC=$(5) HANDOFF_UNANNOTATED="$(HANDOFF_UNANNOTATED)" \
  sta -no_splash -exit handoff/handoff_netlist.tcl

$(HANDOFF_CHECK)/netlist_%.pass: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_%.sdc handoff/handoff_netlist.tcl handoff/handoff_gates.tcl
	@mkdir -p $(@D)
	@$(call handoff_netlist,$*,$<,$(DESIGN),$(HANDOFF)/$(DESIGN).spef,$(HANDOFF)/$(DESIGN)_$*.sdc) \
	  > $(HANDOFF_CHECK)/netlist_$*.log 2>&1; $(call handoff_verdict,$(HANDOFF_CHECK)/netlist_$*.log)

# Each check must fail on its bad case, for the reason that its message gives.
handoff_case = if ( $(1) ) > $(HANDOFF_CHECK)/case_$(2).log 2>&1; then \
  echo "handoff check $(2) passed a bad case"; exit 1; fi; \
  grep -q -e "$(3)" $(HANDOFF_CHECK)/case_$(2).log || \
  { cat $(HANDOFF_CHECK)/case_$(2).log; echo "handoff check $(2) failed for another reason"; exit 1; }; \
  echo "handoff check $(2) fails on its bad case, as expected"

test-handoff-check: $(HANDOFF_CHECK)/case_reference.txt
	@$(call handoff_case,$(call handoff_lef_check,tests/cases/handoff_pin_missing.lef,case,handoff_case),lef,FAIL lef: pin trig_out missing)
	@$(call handoff_case,$(call handoff_ports,model,tests/cases/handoff_port_missing.lib,$(HANDOFF_CHECK)/case_wrapper.v,handoff_case_wrapper,$(HANDOFF_CHECK)/case_model.txt),model,FAIL model: port trig_out reaches no pin)
	@$(call handoff_case,python3 handoff/handoff_compare.py --model tests/cases/handoff_model_figures.txt \
	  --flat tests/cases/handoff_block_figures.txt --corner case --table $(HANDOFF_CHECK)/case_table.txt,compare,FAIL case west probe hold)
	@$(call handoff_case,$(call handoff_netlist,case,tests/cases/handoff_unlinked.v,handoff_case,/dev/null,/dev/null),netlist,without a cell in the libraries)
	@$(call handoff_case,$(PYTHON_EXE) handoff/handoff_gds.py tests/cases/handoff_wrong_top.gds.txt tests/cases/handoff_case.def,gds,FAIL gds: top cell)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model_$(corner).txt $(HANDOFF_CHECK)/flat_$(corner).txt)
