source [file join [file dirname [info script]] clock_attach.tcl]
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# scan enable hold
# scan_en is held at 0 in the functional constraints, so its paths to the scan flops
# get no hold repair there, yet in shift they race the same trees through the bypass
# legs. They are timed here from clk_fast's mean arrival with no delay, the least that
# the shift budget allows, and repaired before the functional case is set again.
unset_case_analysis [get_ports scan_en]
set scan_clock [at_mean_arrival clk_fast]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_en]
set_input_delay {*}$scan_clock -max 333 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
