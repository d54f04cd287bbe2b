# opens, dead ends, rings and joints of the routed wires, by metal alone
proc wiring_faults {} {
  check_wiring -verbose
}
