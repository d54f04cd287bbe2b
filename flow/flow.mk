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
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/release_channels.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_rc.tcl
