# metal-only route of the changed nets on a routed layout
# ECO_DEF_IN holds the edited connectivity and ECO_NETS names the changed nets.
ECO_BASE_DEF ?= $(BUILD)/final/$(DESIGN).def
ECO_ROUTE := $(BUILD)/eco_route
ECO_DEF_OUT ?= $(ECO_ROUTE)/$(DESIGN).def
# rounds in which held nets with violations left against them are routed anew;
# 0 holds every other net and fails where the changed nets can't route around them
ECO_RELEASE_ROUNDS ?= 3
ECO_ROUTING_LAYERS := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/flow.mk)-$(shell \
  sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/flow.mk)

.PHONY: eco-route test-route-diff test-route-check

eco-route:
	@test -n "$(ECO_DEF_IN)" && test -n "$(ECO_NETS)" || { echo "eco route: ECO_DEF_IN and ECO_NETS are needed"; exit 1; }
	@mkdir -p $(ECO_ROUTE)
	@ECO_DEF_IN=$(ECO_DEF_IN) ECO_NETS=$(ECO_NETS) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  ECO_RELEASE_ROUNDS=$(ECO_RELEASE_ROUNDS) ECO_DRC_REPORT=$(ECO_ROUTE)/route_drc.rpt \
	  ECO_ROUTED_DEF=$(ECO_ROUTE)/routed_nets.def ECO_ROUTED_NETS=$(ECO_ROUTE)/routed_nets.txt \
	  $(ECO_ROUTE_RUN) eco/route_changed.tcl > $(ECO_ROUTE)/route.log 2>&1; status=$$?; \
	  grep "^eco route" $(ECO_ROUTE)/route.log; [ $$status -eq 0 ] || { tail -5 $(ECO_ROUTE)/route.log; exit 1; }
	@python3 eco/splice_routes.py $(ECO_DEF_IN) $(ECO_ROUTE)/routed_nets.def $(ECO_ROUTE)/routed_nets.txt $(ECO_DEF_OUT)
	@ECO_DEF_OUT=$(ECO_DEF_OUT) ECO_CHECK_REPORT=$(ECO_ROUTE)/check_drc.rpt \
	  $(ECO_ROUTE_RUN) eco/route_check.tcl > $(ECO_ROUTE)/check.log 2>&1; status=$$?; \
	  grep "^eco check" $(ECO_ROUTE)/check.log; [ $$status -eq 0 ] || { tail -5 $(ECO_ROUTE)/check.log; exit 1; }
	@python3 eco/route_diff.py $(ECO_BASE_DEF) $(ECO_DEF_OUT) $(ECO_ROUTE)/routed_nets.txt > $(ECO_ROUTE)/route_diff.log; \
	  status=$$?; grep -v "^  " $(ECO_ROUTE)/route_diff.log; exit $$status

# a wire of an unlisted net moved by one track, or a cell moved by one site, must fail
ROUTE_DIFF_CASE := $(ECO_ROUTE)/diff_case

route_diff_case = python3 eco/route_diff.py tests/cases/route_diff_base.def $(1) tests/cases/route_diff_nets.txt \
  > $(ROUTE_DIFF_CASE).log

test-route-diff:
	@mkdir -p $(ECO_ROUTE)
	@$(call route_diff_case,tests/cases/route_diff_result.def) || \
	  { cat $(ROUTE_DIFF_CASE).log; echo "route diff failed a change of the listed nets alone"; exit 1; }
	@sed 's/( 1863 693 ) ( 2781 \* )/( 1863 693 ) ( 2817 * )/' tests/cases/route_diff_result.def > $(ROUTE_DIFF_CASE)_wire.def
	@sed 's/inv_a INVx1_ASAP7_75t_R + PLACED ( 2700 540 )/inv_a INVx1_ASAP7_75t_R + PLACED ( 2754 540 )/' \
	  tests/cases/route_diff_result.def > $(ROUTE_DIFF_CASE)_cell.def
	@for kind in wire cell; do \
	  if cmp -s tests/cases/route_diff_result.def $(ROUTE_DIFF_CASE)_$$kind.def; then echo "no $$kind was moved"; exit 1; fi; \
	done
	@if $(call route_diff_case,$(ROUTE_DIFF_CASE)_wire.def); then \
	  cat $(ROUTE_DIFF_CASE).log; echo "route diff passed a moved wire of an unlisted net"; exit 1; fi
	@grep -q "^FAIL unlisted nets differ: 1, first first_q" $(ROUTE_DIFF_CASE).log || \
	  { cat $(ROUTE_DIFF_CASE).log; echo "route diff failed the moved wire for another reason"; exit 1; }
	@if $(call route_diff_case,$(ROUTE_DIFF_CASE)_cell.def); then \
	  cat $(ROUTE_DIFF_CASE).log; echo "route diff passed a moved cell"; exit 1; fi
	@grep -q "^FAIL components differ: 1, first inv_a" $(ROUTE_DIFF_CASE).log || \
	  { cat $(ROUTE_DIFF_CASE).log; echo "route diff failed the moved cell for another reason"; exit 1; }
	@echo "route diff fails on a moved wire and a moved cell of tests/cases/route_diff_result.def, as expected"

# a short and three open nets must fail
test-route-check:
	@mkdir -p $(ECO_ROUTE)
	@if ECO_DEF_OUT=tests/cases/route_check_faults.def ECO_CHECK_REPORT=$(ECO_ROUTE)/check_case.rpt \
	  $(ECO_ROUTE_RUN) eco/route_check.tcl > $(ECO_ROUTE)/check_case.log 2>&1; then \
	  tail -5 $(ECO_ROUTE)/check_case.log; echo "route check passed a short and open nets"; exit 1; fi
	@grep -q "^eco check: 6 violations, 5 wiring faults" $(ECO_ROUTE)/check_case.log || \
	  { tail -20 $(ECO_ROUTE)/check_case.log; echo "route check failed for another reason"; exit 1; }
	@echo "route check fails on tests/cases/route_check_faults.def, as expected"
