source [file join [file dirname [info script]] threshold_swap.tcl]
source [file join [file dirname [info script]] hold_eco.tcl]
