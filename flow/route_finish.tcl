# test nets on the router's wires
# test_mode and scan_en are held by case analysis in the functional mode, and the
# timer then reports no slew on their nets, so repair never saw a test_mode branch
# of 480 ps against 320. They are repaired here on global-route wires with the case
# lifted, and the case is set again.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
estimate_parasitics -global_routing
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_nets.rpt
set_case_analysis 0 $test_ports

source [file join [file dirname [info script]] route_overflow.tcl]
