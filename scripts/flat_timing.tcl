# =============================================================================
# flat_timing.tcl          Flat setup and hold of one mode and corner
# =============================================================================

source scripts/flat_timing_read.tcl

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Recovery is timed with setup and removal with hold
set sta_recovery_removal_checks_enabled 1

set start [clock seconds]
set report $output/${mode}_${corner}.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  if {$worst > 1e10} {
    ::flat::item $check/$session 0 "no path is timed"
    continue
  }
  # A new search frees the path ends of the last one, so the count comes first
  set violations [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
  ::flat::item $check/$session [expr {$worst >= 0}] \
    "wns [::flat::ps $worst], tns [::flat::ps $total], $violations endpoints violated"
  foreach end $ends {
    set from [get_full_name [[[$end path] start_path] pin]]
    puts [format "      %12s  %s -> %s" [::flat::ps [$end slack]] $from [get_full_name [$end pin]]]
  }
}

puts "read in $loaded s, timed in [expr {[clock seconds] - $start}] s, paths in $report"
::flat::finish
