# Setup repair at both corners before legalization, bounded to the worst 5% of failing endpoints and 400 iterations so
# that it ends in minutes. Repair after the clock tree takes the rest, and hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 5 -max_iterations 400 -skip_last_gasp -verbose
global_connect

# placed timing
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
foreach corner $::env(CORNERS) {
  set wns [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps" $corner $wns $tns]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
