# =============================================================================
# eco.tcl                  Fixes of the top by rule
# =============================================================================

# Each fix is found by a query on the post-route database, not by instance
# name, so that it follows a new synthesis. Each rule names the sign-off
# item that it answers.

# The incremental route starts before the fixes, so that it routes the nets
# of the cells that they add
begin_fixes
source flow/rce/droute.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan outputs in the strip
# -----------------------------------------------------------------------------

# The scan outputs stand on the west edge beside slice 0, where no rows are,
# and the chains end on registers in the strip. The legalizer may put a
# chain's output buffer and its last repeaters in the rows under slice 0,
# up to 180 um south of the pin, which broke output setup at SS by up to
# 100 ps and signal slew (run 014). Every buffer between a chain's last
# register and its pin that lies below the strip moves to the strip's
# south-west corner, in the order of the chain.
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_slice"} continue
  set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set x 2.0
  foreach inst $path {
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {$y >= $strip_bottom} continue
    move [$inst getName] $x [expr {$strip_bottom + 4.0 + 0.54 * $chain}]
    set x [expr {$x + 3.0}]
  }
}

# -----------------------------------------------------------------------------
# Scan inputs into the slices (make check-flat-timing)
# -----------------------------------------------------------------------------

# The scan inputs stand on the west edge beside slice 0, where no rows are,
# so each port buffer sits in the die's south-west corner, about 90 um from
# its pin and from the slice's pin, and the slice's hold buffers follow.
# Flat, setup at SS from scan_in[4] missed by 12.1 ps behind a BUFx2 (run
# 021) and from scan_in[7] by 9.1 ps behind a BUFx4f (run 026), which the
# top's own timing does not see through the slice's view. Every scan input
# buffer that drives a slice pin is a BUFx12f, which read +3.3 ps there,
# where a BUFx16f, with its larger input, read -1.3 ps.
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set feeds_slice 0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "rce_slice"} { set feeds_slice 1 }
    }
    if {!$feeds_slice || [[$buffer getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} continue
    puts "eco: [$buffer getName] ([[$buffer getMaster] getName]) to BUFx12f for [$bterm getName]"
    resize [$buffer getName] BUFx12f_ASAP7_75t_L
  }
}

# -----------------------------------------------------------------------------
# Clock buffer copies
# -----------------------------------------------------------------------------

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 58 "eco: no driver of [$net getName]"
}

# A copy of a clock buffer, driven from the same net and placed at the centre
# of the sinks that move to it
set copies 0
proc copy_clock_driver {driver sinks} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]

  set parent [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$driver getMaster] "eco_clock_copy_$::copies"]
  set net [odb::dbNet_create $block "eco_clock_copy_net_$::copies"]
  $net setSigType CLOCK
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  set old {}
  foreach iterm $sinks {
    lappend old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco: [$copy getName] copies [$driver getName] for [llength $sinks] sinks"
  lappend ::changed $copy
  lappend ::touched $parent $net {*}[lsort -unique $old]
  incr ::copies
}

# -----------------------------------------------------------------------------
# Port register clocks against the flat mean (make check-port-clock, 30 ps)
# -----------------------------------------------------------------------------

# The trunks to slices 0 and 3 run about 95 um further than those to slices
# 1 and 2, so the L2 port registers of slices 1 and 2 came about 40 ps before
# those of slices 0 and 3 at SS, and 41 ps before the flat mean (run 021). A
# slice whose clock pin is reached more than 12 ps before the latest one's
# gets one BUFx12f in front of its pin buffer for every 17 ps of the
# difference, which is what one such buffer delayed in run 027. At 13 ps a
# buffer, as in run 015, slices 1 and 2 took three each and came 7 and 10
# ps after slice 3, and slice 2's L2 registers 30.1 ps after the flat mean
# with the ECO maxnum netlists.
set slice_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_slice"} continue
  dict set slice_arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $slice_arrivals]]
dict for {slice arrival} $slice_arrivals {
  set count [expr {int(($latest - $arrival + 5.0) / 17.0)}]
  puts "eco: $slice clock at [format %.1f $arrival] ps, [format %.1f [expr {$latest - $arrival}]] ps before the latest, $count buffers"
  for {set i 0} {$i < $count} {incr i} {
    buffer_load clkbuf_$slice/A BUFx12f_ASAP7_75t_L
  }
}

# The NoC port registers outside the columns (beat, slot, ready and last)
# hang on leaves of the register tree and came 50 to 65 ps after the flat
# mean, and sign-off's port skew read 57.1 ps in capture at SS against 55.6
# (run 021). Moved onto the net above their leaf, they still came 31.9 ps
# after the flat mean at FF, behind a level buffer with 19 loads. They take
# their clock from one copy of that level buffer, driven from the net above
# it and placed at their centre, so they keep the depth of the tree on a
# short, light net. The column gates stay where they are, since their
# registers launch the staging macros' write data, whose hold at FF broke by
# up to 25 ps on whole columns when the gates moved up in a trial.
set noc_registers {}
foreach end [find_timing_paths -from [get_ports {noc_valid noc_last noc_data[*]}] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set noc_registers [get_full_name [[$end pin] instance]] 1
}
foreach end [find_timing_paths -to [get_ports noc_ready] -path_delay max -group_path_count 100] {
  dict set noc_registers [get_full_name [[[[$end path] start_path] pin] instance]] 1
}
set level_groups {}
foreach name [lsort [dict keys $noc_registers]] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *_clk_core_regs [$clock getName]]} continue
  set leaf [clock_driver $clock]
  set level_buffer [clock_driver [[$leaf findITerm A] getNet]]
  dict lappend level_groups [$level_buffer getName] [$inst findITerm CLK]
}
dict for {name sinks} $level_groups {
  copy_clock_driver [$block findInst $name] $sinks
}

# -----------------------------------------------------------------------------
# Clock pin slew at TT (60 ps limit)
# -----------------------------------------------------------------------------

# Some leaf buffers reach sinks across a staging macro or 60 to 100 um away
# (the distributor's link gates, a register at the east end of the strip),
# which came up to 81 ps at TT (run 021), and the post-route stage has sized
# them up already. The sinks of a leaf over 60 ps at SS, about 55 ps at TT,
# take their clock from a copy of the leaf buffer, driven from the same net
# and placed at their centre. The copy keeps the depth of the tree, so their
# clock moves by the wire that it saves rather than by a buffer's delay. A
# buffer in front of them instead broke hold from the staging test points
# into the link registers by 20 ps (run 021). Hold is repaired in the next
# stage, since the port delays of this session keep the clock arrivals from
# before the copy. A leaf's slow sinks can lie 130 um apart along the strip,
# and one copy at their centre then reached 113 ps at TT (run 023), so they
# are taken west to east in groups of at most 40 um, each with its own copy.
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {![string is double -strict $slew] || $slew <= 60.0} continue
    lappend sinks $iterm
    puts "eco: clock pin [$inst getName]/[[$iterm getMTerm] getName] [format %.1f $slew] ps on [$net getName]"
  }
  if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend slow_leaves $driver $sinks
}

set group_span [ord::microns_to_dbu 40.0]
foreach {driver sinks} $slow_leaves {
  set placed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set group {}
  foreach sink [lsort -integer -index 1 $placed] {
    lassign $sink iterm x y
    if {[llength $group]} {
      lassign [lindex $group 0] first first_x first_y
      if {$x - $first_x > $group_span || abs($y - $first_y) > $group_span} {
        copy_clock_driver $driver [lmap member $group {lindex $member 0}]
        set group {}
      }
    }
    lappend group $sink
  }
  copy_clock_driver $driver [lmap member $group {lindex $member 0}]
}

# -----------------------------------------------------------------------------
# NoC columns against the flat mean (make check-port-clock, 30 ps)
# -----------------------------------------------------------------------------

# The east half of the gated tree hangs below a chain of the tree builder's
# delay buffers, and two of its leaves clock the gates of NoC columns 4 to 7,
# whose input registers came 32 to 38 ps after the flat mean at SS (run
# 026). Column 5 came latest, since its gate is the far sink of a BUFx8 leaf
# placed between columns 6 and 7. The flat mean is mostly the slices'
# registers, taken here at the latest slice pin, to which the rule above
# brings the others, plus the slice's own mean insertion delay from its
# views. Above a column gate whose registers come more than 20 ps after that
# figure, the nearest buffer that is the only load of its input net (a chain
# buffer) is skipped by the branch below it, which takes its input from the
# chain buffer's input net. The gates stay on their leaves, so the branch
# moves by one chain buffer, about 27 ps at SS and 17 ps at FF, and the
# write data of those columns kept 33 ps of hold at FF in a trial. The test
# gates and the distributor entry gate on the same leaves move too, and the
# hold that the move breaks behind them (-19 ps at FF into a test point
# register of column 6) is repaired in the next stage.
proc ss_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals clk_core SS]} { return "" }
  return [sta::time_sta_ui [dict get $arrivals clk_core SS]]
}

proc net_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

sta::worst_slack_cmd max
set views [file dirname [lindex $::env(BLOCK_SS_LIBS) 0]]
set channel [open $views/rce_slice_SS_clock.txt]
set slice_tree [string trim [read $channel]]
close $channel
set slice_pin 0.0
foreach slice [dict keys $slice_arrivals] { set slice_pin [expr {max($slice_pin, [ss_arrival $slice/clk_core])}] }
set slice_registers [expr {$slice_pin + $slice_tree}]
puts [format "eco: slice registers at %.1f ps at SS" $slice_registers]

# Column registers by gate
set gate_registers {}
foreach name [dict keys $noc_registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [string match *_clk_core_regs [$net getName]]} continue
  while {![llength [$net getBTerms]]} {
    set driver [clock_driver $net]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend gate_registers [$driver getName] "[$inst getName]/CLK"
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}

set branches {}
set early_gates {}
dict for {gate pins} $gate_registers {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [ss_arrival $pin]}] }
  set late [expr {$sum / [llength $pins] - $slice_registers}]
  puts [format "eco: %s, %d NoC registers %.1f ps after the slice registers" $gate [llength $pins] $late]
  if {$late < -20.0} {
    dict set early_gates $gate [expr {int((-$late - 5.0) / 17.0)}]
  }
  if {$late <= 20.0} continue
  set branch [[$block findInst $gate] findITerm CLK]
  while {![llength [[$branch getNet] getBTerms]]} {
    set driver [clock_driver [$branch getNet]]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    if {[llength [net_loads $above]] == 1} {
      dict set branches [$branch getId] [list $branch $above]
      break
    }
    set branch [$driver findITerm A]
  }
}

foreach {id move} $branches {
  lassign $move branch above
  set old [$branch getNet]
  $branch disconnect
  $branch connect $above
  puts "eco: [[$branch getInst] getName] clocked from [$above getName] instead of [$old getName]"
  lappend changed [$branch getInst]
  lappend touched $old $above
}

# A column gate whose registers come more than 20 ps before the slice
# registers takes one BUFx12f in front of its clock pin for every 17 ps of
# the difference, as the slice pins above. Column 3's 64 input registers
# came 60.2 ps before them at SS and 66.5 ps before the port registers'
# mean, against sign-off's 55.6 ps (run 030); where its branch of the tree
# loses the time was not traced. The later clock takes hold margin from the
# gate's enable and from the paths into the column's registers, which the
# next stage repairs.
dict for {gate count} $early_gates {
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $gate/CLK BUFx12f_ASAP7_75t_L
  }
}

# -----------------------------------------------------------------------------
# Signal slew at SS
# -----------------------------------------------------------------------------

# The link data to slice 0, 165 um from the strip's middle, a few long nets
# in the strip and the staging read data behind the test point gates come
# close to the limit, behind single-strength drivers or drivers at their
# largest size. The threshold leaves 30 ps for the reroute below, and the
# hold stage applies the rule once more after it.
source flow/rce/sizes.tcl

set slew_count 0
foreach fix [slew_fixes 290.0] {
  switch [lindex $fix 0] {
    resize {
      lassign $fix kind name master slew net
      puts "eco: $name [[[$block findInst $name] getMaster] getName] to $master, [format %.1f $slew] ps on $net"
      resize $name $master
    }
    buffer {
      lassign $fix kind pins master x y slew net
      puts "eco: [format %.1f $slew] ps on $net, a $master for [llength $pins] far loads"
      buffer_loads $pins $master $x $y
    }
  }
  incr slew_count
}
puts "eco: $slew_count drivers strengthened or buffered for slew"
