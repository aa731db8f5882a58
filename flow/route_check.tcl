# After global routing

# Congestion as the global router leaves it, for the congestion map
set report $::env(REPORTS_DIR)/5_global_route_congestion.rpt
file delete -force $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
set overflow 0
if {[file exists $report]} {
  set in [open $report]
  foreach {- over} [regexp -all -inline {congestion:(\d+)} [read $in]] { incr overflow $over }
  close $in
} else {
  # The router writes the report only when some edge is over its capacity.
  set out [open $report w]
  puts $out "# no gcell edge over its derated capacity"
  close $out
}

# Detailed routing starts only where setup is nearly met, because it will not make up a larger
# miss. A failed check keeps the database for a look at the paths.
set slack [worst_slack -max]
puts [format "salu route: %d tracks over the derated capacity, setup slack %.1f ps" $overflow $slack]
if {$slack < $::env(SALU_GRT_SETUP_LIMIT)} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "salu route: setup slack $slack ps after global routing is below $::env(SALU_GRT_SETUP_LIMIT) ps"
}
