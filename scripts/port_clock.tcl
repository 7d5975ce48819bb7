# =============================================================================
# port_clock.tcl           Clock arrival at the port registers, flat
# =============================================================================

source scripts/flat_timing_read.tcl

# The kit's rule for ASAP7, in picoseconds from the mean arrival of the clock
set limit_ps 30.0
set expected [expr {[info exists ::env(PORT_GROUPS)] ? $::env(PORT_GROUPS) : "noc l2_0 l2_1 l2_2 l2_3 reg tap scan"}]

if {$clocks ne "propagated"} { ::flat::stop port_clock/$session "arrivals need propagated clocks" }

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Clock pin and active edge of a register cell, empty for other cells
proc active_edge {cell} {
  if {[info exists ::edges($cell)]} { return $::edges($cell) }
  set found {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [list [[$arc_set from] name] [[lindex [$arc_set timing_arcs] 0] from_edge_name]]
      break
    }
  }
  set ::edges($cell) $found
  return $found
}

# Clock and insertion delay of a clock pin, midway between early and late.
# The derates are symmetric, so this is the underated arrival.
proc clock_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} { return {} }
    set source [$path start_path]
    set clock [dict get $::clock_of [get_full_name [$source pin]]]
    lappend times [expr {[$path arrival] - [$source arrival]}]
  }
  return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Arrivals are searched on the first request for a slack
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}

# Arrival at every register among the standard cells. Macros are balanced on
# their own and are left out, as the sign-off leaves them out of its mean.
set registers {}
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set edge [active_edge $cell]
  if {![llength $edge]} continue
  if {![string match *_ASAP7_75t_* [$cell name]]} { incr macros; continue }
  set arrival [clock_arrival [$inst find_pin [lindex $edge 0]] [lindex $edge 1]]
  if {[llength $arrival]} { dict set registers [get_full_name $inst] $arrival }
}

set means {}
dict for {name arrival} $registers { dict lappend means [lindex $arrival 0] [lindex $arrival 1] }
dict for {clock times} $means {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "      %-8s %6d registers, mean arrival %.1f ps" $clock [llength $times] [expr {$mean * 1e12}]]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

# The resets are bounded with -ignore_clock_latency and scan_en is held by
# case analysis in every mode, so no budget of theirs counts from the mean
set excluded [concat [dict keys $clock_of] {rst_core_n rst_reg_n trst_n scan_en}]

proc port_group {name} {
  switch -regexp -matchvar match -- $name {
    {^noc_}                 { return noc }
    {^l2_(\d+)_}            { return l2_[lindex $match 1] }
    {^reg_}                 { return reg }
    {^(tms|tdi|tdo)$}       { return tap }
    {^scan_(in|out)\[\d+\]} { return scan }
  }
  return ""
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $excluded} continue
  set group [port_group $name]
  if {$group eq ""} {
    ::flat::item port_clock/$name/$corner 0 "port $name is in no group"
    continue
  }
  dict lappend groups $group $port
}
foreach group $expected {
  if {![dict exists $groups $group]} { ::flat::item port_clock/$group/$corner 0 "no port of the group" }
}

# -----------------------------------------------------------------------------
# Arrival at each group's registers
# -----------------------------------------------------------------------------

dict for {group ports} $groups {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "output"} { lappend outputs $port } else { lappend inputs $port }
  }
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only] }

  set members {}
  set others 0
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} { dict set members $name [dict get $registers $name] } else { incr others }
  }
  if {![dict size $members]} {
    ::flat::item port_clock/$group/$corner 0 "no register on the group's paths"
    continue
  }

  set worst 0.0
  set worst_name ""
  set spans {}
  set per_clock {}
  dict for {name arrival} $members {
    lassign $arrival clock time
    dict lappend per_clock $clock $time
    set offset [expr {$time - [dict get $means $clock]}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  dict for {clock times} $per_clock {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend spans [format "%s %.1f to %.1f ps (spread %.1f ps, mean %.1f ps)" $clock \
      [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] [expr {[dict get $means $clock] * 1e12}]]
  }
  ::flat::item port_clock/$group/$corner [expr {abs($worst) * 1e12 <= $limit_ps}] \
    [format "%d registers, %s, worst %+.1f ps at %s, limit %.0f ps" [dict size $members] [join $spans ", "] \
      [expr {$worst * 1e12}] $worst_name $limit_ps]
  if {$others} { puts "      $group: $others endpoints that are no register (clock gates, macros) left out" }
}

if {$macros} { puts "      $macros macro instances left out of the means" }
::flat::finish
