source [file join [file dirname [info script]] clock_attach.tcl]
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
