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

# -----------------------------------------------------------------------------
# Link paths against the split of the cycle
# -----------------------------------------------------------------------------

# The worst link path in each direction is printed with its delay on either
# side of the slice boundary: from the launching register's clock pin to the
# first cell inside the slice (top to slice) or the last (slice to top), and
# from there to the capturing register's data pin. The boundary net's wire
# counts on the top's side. The top has 60% of the mode's clk_core period
# and the slice 40%. These lines are figures for the record; only a path
# that cannot be read, or a link left untimed in func mode, fails the check.
proc link_split {label direction budgets} {
  set pins [get_pins -quiet -filter "direction == $direction" u_slice*/lnk_*]
  if {![llength $pins]} {
    ::flat::item link/$label/$::session 0 "no $direction link pin on a slice"
    return
  }
  if {![llength [get_clocks -quiet clk_core]]} {
    link_untimed $label "the mode defines no clk_core"
    return
  }
  if {![llength [find_timing_paths -path_delay max -through $pins]]} {
    if {[llength [find_timing_paths -path_delay max -through $pins -unconstrained]]} {
      link_untimed $label "every path through the link pins is unconstrained"
    } else {
      link_untimed $label "its case analysis or exceptions leave no path through the link pins"
    }
    return
  }
  sta::redirect_string_begin
  report_checks -path_delay max -through $pins -format full -digits 1
  set text [sta::redirect_string_end]
  set points {}
  set slack ""
  set data_path 1
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} { set data_path 0 }
    if {$data_path && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> time name]} {
      lappend points $time $name
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} { set slack $value }
  }
  set inside {}
  foreach {time name} [lrange $points 2 end] {
    if {[string match u_slice* $name]} { lappend inside $time }
  }
  if {[llength $points] < 4 || ![llength $inside] || $slack eq ""} {
    ::flat::item link/$label/$::session 0 "the worst link path could not be read"
    return
  }
  lassign $points launch clock_pin
  set boundary [expr {$direction eq "input" ? [lindex $inside 0] : [lindex $inside end]}]
  lassign [lrange $points end-1 end] arrival end_pin
  lassign $budgets before after
  puts [format "      link %s: slack %+.1f ps, %s to %s, %.1f ps to the boundary (%s ps), %.1f ps from it (%s ps)" \
    $label $slack $clock_pin $end_pin [expr {$boundary - $launch}] $before [expr {$arrival - $boundary}] $after]
}

# A mode that leaves the link untimed gets one line with the reason, and it
# fails only in func mode. There every tile crosses the link, so a link
# without a timed path means constraints that lost it. The test modes time
# with their own clocks and case analysis, the setup and hold items above
# already cover whatever paths they leave, and the split is a budget rather
# than a limit.
proc link_untimed {label reason} {
  if {$::mode eq "func"} {
    ::flat::item link/$label/$::session 0 "no link path is timed: $reason"
  } else {
    puts "      link $label: no path is timed in $::mode mode, $reason"
  }
}

# Budgets from the mode's own core period (1,111 ps, or 10 ns in shift)
set core_clock [get_clocks -quiet clk_core]
set period [expr {[llength $core_clock] ? [get_property $core_clock period] : 0}]
set top_share   [format %.0f [expr {0.6 * $period}]]
set slice_share [format %.0f [expr {0.4 * $period}]]
link_split top_to_slice input  [list $top_share $slice_share]
link_split slice_to_top output [list $slice_share $top_share]

puts "read in $loaded s, timed in [expr {[clock seconds] - $start}] s, paths in $report"
::flat::finish
