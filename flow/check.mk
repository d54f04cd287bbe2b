.PHONY: check-floorplan test-check-floorplan floorplan-image

check-floorplan: $(BUILD)/floorplan/$(DESIGN).def $(BUILD)/place/$(DESIGN).def
	python3 flow/check_floorplan.py $^

# a program macro turned back to R0 must fail the orientation check
test-check-floorplan:
	@if python3 flow/check_floorplan.py tests/cases/floorplan_mirrored_program.def > $(BUILD)/check_floorplan_case.log; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL macro orientation: program group" $(BUILD)/check_floorplan_case.log || \
	  { cat $(BUILD)/check_floorplan_case.log; echo "floorplan check failed for another reason"; exit 1; }
	@echo "floorplan check fails on tests/cases/floorplan_mirrored_program.def, as expected"

floorplan-image: $(BUILD)/floorplan/$(DESIGN).def
	DEF_FILE=$< IMAGE_FILE=$(abspath $(BUILD)/floorplan/$(DESIGN).png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/image.tcl
