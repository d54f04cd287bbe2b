.PHONY: handoff

HANDOFF := $(BUILD)/handoff
handoff_views := $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
  $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

handoff: $(addprefix $(HANDOFF)/,$(handoff_views))
	@ls -l $^

$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).def: $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

handoff_view = HANDOFF_VIEW=$(1) HANDOFF_DB=$(BUILD)/final/$(DESIGN).odb HANDOFF_FILE=$@ \
  $(PNR) flow/handoff.tcl > $(basename $@)_$(1).log 2>&1 || { tail -20 $(basename $@)_$(1).log; rm -f $@; exit 1; }

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_view,lef)

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_view,netlist)

$(HANDOFF)/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(call handoff_view,spef)

# The timing views leave out the input driving cell, which the model would add to
# every arc from a port, and each is written in a session with its corner alone.
$(HANDOFF)/timing_views.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/timing_views.sdc flow/handoff.tcl
	HANDOFF_LIBS="$(call clock_libs,$*)" HANDOFF_SDC=$(HANDOFF)/timing_views.sdc HANDOFF_SPEF=$(HANDOFF)/$(DESIGN).spef \
	  $(call handoff_view,liberty)
