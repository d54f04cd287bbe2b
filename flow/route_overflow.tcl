# detailed routing must not start on an overflowed global route
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "route: $count overflowed edges in [file tail $report]"
  incr overflow $count
}
if {$overflow > 0} {
  error "global route overflows; see the congestion reports"
}
puts "route: no overflowed edges after global routing"
