# floorplan
# The stock sizing below only opens the stage; floorplan.tcl sizes the outline
# again from cells, scan twins, taps and macros.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 4.32
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl

# taps are placed with the grid
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/feed_points.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Cells take 45% of the rows beside the macros. A density of 0.6 leaves room
# for the repair buffers of the later stages at the capture channel mouths,
# where 0.68 overflowed the global route.
export PLACE_DENSITY = 0.58
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/clock_keep.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/release_channels.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/test_nets.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_finish.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/detail_route_finish.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_rc.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
# the router's wires end hold a few ps short of the placement estimate at FF
export HOLD_SLACK_MARGIN = 10
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl
export CTS_SDC_FILE = $(PROJECT_ROOT)/constraints/napier_tsq_func.sdc
