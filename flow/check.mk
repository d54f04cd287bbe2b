.PHONY: check-floorplan test-check-floorplan floorplan-image layout-image

check-floorplan: $(BUILD)/floorplan/$(DESIGN).def $(BUILD)/place/$(DESIGN).def
	python3 flow/check_floorplan.py $^

# a program macro turned back to R0 must fail the orientation check
test-check-floorplan:
	@if python3 flow/check_floorplan.py tests/cases/floorplan_mirrored_program.def > $(BUILD)/check_floorplan_case.log; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL macro orientation: program group" $(BUILD)/check_floorplan_case.log || \
	  { cat $(BUILD)/check_floorplan_case.log; echo "floorplan check failed for another reason"; exit 1; }
	@echo "floorplan check fails on tests/cases/floorplan_mirrored_program.def, as expected"

# cells shaded by unit, clock trunks, macros and pins
layout_image = rm -f $(2); DEF_FILE=$(1) IMAGE_FILE=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/image.tcl > $(basename $(2))_image.log 2>&1 && test -s $(2) || \
  { tail -20 $(basename $(2))_image.log; exit 1; }

floorplan-image: $(BUILD)/floorplan/$(DESIGN).def
	$(call layout_image,$<,$(BUILD)/floorplan/$(DESIGN).png)

# the README's picture
layout-image: $(BUILD)/final/$(DESIGN).def
	$(call layout_image,$<,$(BUILD)/final/$(DESIGN).png)
	cp $(BUILD)/final/$(DESIGN).png doc/layout.png

.PHONY: check-route test-check-route

# the router's own count, and slack by clock on extracted wires
check-route: $(BUILD)/route/$(DESIGN).def $(BUILD)/route/timing.txt
	python3 flow/check_route.py --def $(BUILD)/route/$(DESIGN).def --drc $(ORFS_REPORTS)/5_route_drc.rpt \
	  --timing $(BUILD)/route/timing.txt --pending signoff/pending

# an open net, a short and negative slack must each fail, and pass once pending
test-check-route:
	@mkdir -p $(BUILD)
	@if python3 flow/check_route.py --def tests/cases/route_unrouted.def --drc tests/cases/route_violations.rpt \
	  --timing tests/cases/route_negative_slack.txt --pending /dev/null > $(BUILD)/check_route_case.log; then \
	  cat $(BUILD)/check_route_case.log; echo "route check passed a bad route"; exit 1; fi
	@test $$(grep -c "^FAIL flow_" $(BUILD)/check_route_case.log) -eq 4 || \
	  { cat $(BUILD)/check_route_case.log; echo "route check missed a fault of the case"; exit 1; }
	@python3 flow/check_route.py --def tests/cases/route_unrouted.def --drc tests/cases/route_violations.rpt \
	  --timing tests/cases/route_negative_slack.txt --pending tests/cases/route_pending > $(BUILD)/check_route_pending.log || \
	  { cat $(BUILD)/check_route_pending.log; echo "route check failed on faults that are pending"; exit 1; }
	@echo "route check fails on the cases in tests/cases, and passes them once pending"

.PHONY: hold-count test-hold-count

# hold buffers of the final layout, in all and at scan inputs, against the release limit
HOLD_DESIGN ?= $(BUILD)/final/$(DESIGN).def
HOLD_MAX ?= 5700

hold-count:
	python3 flow/hold_count.py --max $(HOLD_MAX) $(HOLD_DESIGN)

# four hold buffers, three of them at scan inputs, must fail a limit of three and pass one
# of four; a design without hold buffers' names and one cut short must fail
test-hold-count:
	@mkdir -p $(BUILD)
	@if python3 flow/hold_count.py --max 3 tests/cases/hold_count_over.def > $(BUILD)/hold_count_case.log; then \
	  cat $(BUILD)/hold_count_case.log; echo "hold count passed four hold buffers against a limit of three"; exit 1; fi
	@grep -q "^hold buffers 4, 3 of them at scan inputs" $(BUILD)/hold_count_case.log && \
	  grep -q "^FAIL hold buffers 4 over 3" $(BUILD)/hold_count_case.log || \
	  { cat $(BUILD)/hold_count_case.log; echo "hold count miscounted tests/cases/hold_count_over.def"; exit 1; }
	@python3 flow/hold_count.py --max 4 tests/cases/hold_count_over.def > $(BUILD)/hold_count_case.log || \
	  { cat $(BUILD)/hold_count_case.log; echo "hold count failed four hold buffers against a limit of four"; exit 1; }
	@if python3 flow/hold_count.py --max 3 tests/cases/hold_count_unnamed.def > $(BUILD)/hold_count_case.log; then \
	  cat $(BUILD)/hold_count_case.log; echo "hold count passed a design without hold buffers' names"; exit 1; fi
	@grep -q "^FAIL no hold buffers" $(BUILD)/hold_count_case.log || \
	  { cat $(BUILD)/hold_count_case.log; echo "hold count failed tests/cases/hold_count_unnamed.def for another reason"; exit 1; }
	@if python3 flow/hold_count.py --max 3 tests/cases/hold_count_cut.def > $(BUILD)/hold_count_case.log; then \
	  cat $(BUILD)/hold_count_case.log; echo "hold count passed a design cut short"; exit 1; fi
	@grep -q "^FAIL cannot read .*NETS: 6 read, 7 declared" $(BUILD)/hold_count_case.log || \
	  { cat $(BUILD)/hold_count_case.log; echo "hold count failed tests/cases/hold_count_cut.def for another reason"; exit 1; }
	@echo "hold count fails on tests/cases/hold_count_over.def, _unnamed.def and _cut.def, as expected"
