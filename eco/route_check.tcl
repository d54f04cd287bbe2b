set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ECO_DEF_OUT)

# the whole routed design, as its own wires stand
set faults [check_wiring -verbose]
file delete $::env(ECO_CHECK_REPORT)
detailed_route -check_only -output_drc $::env(ECO_CHECK_REPORT)
if {![file exists $::env(ECO_CHECK_REPORT)]} {
  error "eco check: no violation report $::env(ECO_CHECK_REPORT)"
}
set file [open $::env(ECO_CHECK_REPORT)]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas]
puts "eco check: $violations violations, $faults wiring faults, $antennas antenna violations in $::env(ECO_DEF_OUT)"
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "eco check: $::env(ECO_DEF_OUT) is not routed clean"
}
