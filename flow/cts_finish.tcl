source [file join [file dirname [info script]] clock_attach.tcl]
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

# scan chains in the order of the built trees, before any hold repair
source [file join [file dirname [info script]] scan_order.tcl]

# spare cells, on free sites once the trees and chains are in place
source [file join [file dirname [info script]] spare_cells.tcl]

# hold delay cells
# Port inputs timed from the mean clock arrival need some 70 ps of hold padding at the
# fast corner, and the probe bus toggles in idle too. Chains of buffers there took most
# of the idle hold power, so the regular-threshold delay cells are freed for hold repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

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

# The north ports are timed against their forwarded clocks here, but against the mean
# arrival in shift, where they missed hold by 17 ps. They get that check here, and with
# the scan inputs, whose long wires ran 12 ps short of the extracted hold, another 10 ps.
# So do the links, which met hold here but missed it by 1 ps against the mean of shift.
set shift_inputs [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready trig_in[*] scan_in[*]
  link_rx0[*] link_rx1[*] link_rx2[*]}]
set_input_delay {*}$scan_clock -min -add_delay -10 $shift_inputs

# The probe bus toggles in idle, so its hold padding costs idle power, and it gets only
# the 5 ps by which one of its pins missed hold at FF after extraction.
set probe_inputs [get_ports {probe_data[*] probe_valid}]
set_input_delay {*}[at_mean_arrival clk_fast_probe] -min -add_delay -5 $probe_inputs

# The domain resets have no hold check here, being asynchronous, but shift times them
# like every other input.
set domain_resets [get_ports {rst_half_n rst_qtr_n}]
unset_path_exceptions -hold -from $domain_resets
set_input_delay {*}$scan_clock -min -add_delay -10 $domain_resets

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_false_path -hold -from $domain_resets
set_case_analysis 0 [get_ports scan_en]

# test nets again
# Repair after the tree left a test_mode branch at 335 ps of slew against 320 after
# routing. The timer reports no slew on nets held by case analysis, so the case is
# lifted while they are repaired.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 10
set_case_analysis 0 $test_ports
detailed_placement
