# =============================================================================
# eco.tcl                  Fixes of the slice by rule
# =============================================================================

# Each fix is found by a query on the post-route database, so that it
# follows a new synthesis. The incremental route starts before the first
# fix, so that it routes the nets of the cells that the fixes add. It takes
# the fill out, so it starts only when a fix is due.
source flow/rce/droute.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable at the clock gates (electrical)
# -----------------------------------------------------------------------------

# The scan enable reaches the clock gates through the repair buffers of a
# net that the flow leaves free, and a branch that serves many gates far
# apart can come close to the 320 ps slew limit of the gate's SE pin at SS.
# The gates of one net whose SE slew exceeds 280 ps take a BUFx4f of their
# own, placed at the mean position of their pins.
set se_limit_ps 280.0
set slow_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/SE]
  set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
  if {$slew <= $se_limit_ps} continue
  set net [[$inst findITerm SE] getNet]
  dict lappend slow_gates [$net getName] [list [$inst getName] $slew]
}

if {[dict size $slow_gates]} { begin_fixes }
dict for {net gates} $slow_gates {
  set pins {}
  set x 0.0
  set y 0.0
  foreach gate $gates {
    lassign $gate name slew
    lappend pins $name/SE
    set location [[[$block findInst $name] findITerm SE] getAvgXY]
    set x [expr {$x + [ord::dbu_to_microns [lindex $location 1]]}]
    set y [expr {$y + [ord::dbu_to_microns [lindex $location 2]]}]
    puts [format "eco: %s/SE slew %.1f ps on %s" $name $slew $net]
  }
  set count [llength $pins]
  buffer_loads $pins BUFx4f_ASAP7_75t_R [expr {$x / $count}] [expr {$y / $count}]
}

# -----------------------------------------------------------------------------
# Line buffer clock buffers at the row ends (ir)
# -----------------------------------------------------------------------------

# The tree builder puts each line buffer macro's clock buffer, a BUFx12f,
# next to the macro's clock pins, at the end of a row beside the macro's
# halo. There the core grid's last via stack lies west of the buffer, so
# the thin M1 and M2 rails carry all of its current from one side. At bank
# 3 that read 0.63% of drop on VSS against the slice's 0.6% (run 028). A
# clock buffer with no core strap between it and its macro moves to the
# middle between the two last straps west of it, where both feed it.
set strap_x {}
set core_height [expr {[ord::dbu_to_microns [[$block getCoreArea] dy]]}]
foreach sw [[$block findNet VSS] getSWires] {
  foreach box [$sw getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    if {[ord::dbu_to_microns [$box getDY]] < 0.5 * $core_height} continue
    lappend strap_x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  }
}
set strap_x [lsort -real -unique $strap_x]

set row_end_buffers {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
  set macro_x [ord::dbu_to_microns [[$macro getBBox] xMin]]
  set drivers {}
  foreach pin {wclk rclk} {
    foreach iterm [[[$macro findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
  }
  foreach iterm [lsort -unique $drivers] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set box [$driver getBBox]
    set x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [ord::dbu_to_microns [$box yMin]]
    set west {}
    set between 0
    foreach strap $strap_x {
      if {$strap < $x} { lappend west $strap }
      if {$strap > $x && $strap < $macro_x} { set between 1 }
    }
    if {$between || $x > $macro_x || [llength $west] < 2} continue
    set target [expr {([lindex $west end-1] + [lindex $west end]) / 2.0 - [ord::dbu_to_microns [$box getDX]] / 2.0}]
    lappend row_end_buffers [list [$driver getName] $target $y]
  }
}

if {[llength $row_end_buffers]} { begin_fixes }
foreach buffer $row_end_buffers {
  lassign $buffer name x y
  puts [format "eco: %s to %.2f %.2f, between the last two core straps" $name $x $y]
  move $name $x $y
}

# -----------------------------------------------------------------------------
# Clock pin slew at TT (clocks, 60 ps limit)
# -----------------------------------------------------------------------------

# A leaf buffer of a fill holding register's gated tree reached its far
# registers at 65 to 67 ps at SS, and sign-off read 60.3 ps at TT on
# u_l2port.g_hold[1].stored_data[220]_reg (run 031). The register sinks of
# a leaf over 60 ps at SS, about 55 ps at TT, take their clock from a copy
# of the leaf buffer, driven from the same net and placed at their centre,
# in groups of at most 40 um, as at the top. The copy keeps the depth of
# the tree, so their clock moves by the wire that it saves.
proc copy_leaf_buffer {driver sinks} {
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
  set copy [odb::dbInst_create $block [$driver getMaster] "eco_clock_copy_$::clock_copies"]
  set net [odb::dbNet_create $block "eco_clock_copy_net_$::clock_copies"]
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
  incr ::clock_copies
}

set clock_copies 0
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

if {[llength $slow_leaves]} { begin_fixes }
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
        copy_leaf_buffer $driver [lmap member $group {lindex $member 0}]
        set group {}
      }
    }
    lappend group $sink
  }
  copy_leaf_buffer $driver [lmap member $group {lindex $member 0}]
}

# -----------------------------------------------------------------------------
# Setup endpoints under the margin (timing)
# -----------------------------------------------------------------------------

# The post-route repair runs before the last detailed route, and that route
# can take a path below zero: two writeback address registers read -10.9 ps
# at SS in run 030, both launched from u_l2port.send_pointer[2]_reg, whose
# leaf clock comes 59 ps after theirs. The logic cells of the worst path to
# every endpoint under 10 ps move to SLVT, which keeps their footprint and
# wiring. Once all of a path's cells are SLVT, its two slowest cells take
# the next size up and are routed again. Buffers stay as they are.
source flow/rce/sizes.tcl

proc slvt_master {name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} { return "" }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} { return "" }
  return ${stem}SL
}

set setup_margin_ps 10.0
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$pin instance]
      if {$previous ne "" && [get_property $pin direction] eq "output" && $inst ne "NULL"} {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set lib_master [[ord::get_db] findMaster $master]
        if {$lib_master ne "NULL" && ![$lib_master isBlock] && ![regexp {^(BUF|SDF|DFF|DHL|DLL|ICG)} $master]} {
          lappend cells [list $name $master [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    set faster {}
    foreach cell $cells {
      lassign $cell name master delay
      if {[slvt_master $master] ne ""} { dict set faster $name [slvt_master $master] }
    }
    if {![dict size $faster]} {
      foreach cell [lrange [lsort -real -decreasing -index 2 $cells] 0 1] {
        lassign $cell name master delay
        if {[stronger_master $master] ne ""} { dict set faster $name [stronger_master $master] }
      }
    }
    dict for {name master} $faster {
      if {[dict exists $moves $name]} continue
      dict set moves $name $master
      puts "eco: round $round, [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]] ps, $name to $master"
    }
  }
  if {![dict size $moves]} break
  dict for {name master} $moves {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { utl::error FLW 65 "eco: no instance $name" }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[slvt_master $old] ne $master} { dict set resized $name $master }
  }
}
puts [format "eco: setup wns %.1f ps at SS after the Vt and size moves" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# A larger cell is placed and routed again, an SLVT twin keeps both
dict for {name master} $resized {
  begin_fixes
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
  }
}

# -----------------------------------------------------------------------------
# Hold endpoints under the margin (timing)
# -----------------------------------------------------------------------------

# The post-route repair runs before the last detailed route, and that route
# moves hold slack as well: the L2 fill input l2_fill_data[97] into a fill
# holding register read -3.1 ps at SS here and -3.5 ps at sign-off (run
# 031). Each endpoint below its margin at SS or FF in the flow's constraints
# (3 ps, and 8 ps from an input port, where sign-off read that path 0.4 ps
# worse) gets one BUFx2 in front of it, two if it lies 8 ps or more below
# and three at 15 ps or more, where its setup slack at SS leaves 60 ps for
# them, as at the top's hold stage.
set hold_deficits {}
foreach corner {SS FF} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 8] {
    set end_inst [[$end pin] instance]
    if {$end_inst eq "NULL" || [[$end_inst cell] name] eq "rce_slice"} continue
    set pin "[string map {[ \\[ ] \\]} [get_full_name $end_inst]]/[get_property [$end pin] lib_pin_name]"
    set start_inst [[[[$end path] start_path] pin] instance]
    set margin 3.0
    if {$start_inst eq "NULL" || [[$start_inst cell] name] eq "rce_slice"} { set margin 8.0 }
    set slack [expr {[$end slack] * 1e12}]
    set deficit [expr {$margin - $slack}]
    if {$deficit <= 0} continue
    if {![dict exists $hold_deficits $pin] || $deficit > [lindex [dict get $hold_deficits $pin] 0]} {
      dict set hold_deficits $pin [list $deficit $corner $slack $margin]
    }
  }
}
dict for {pin fix} $hold_deficits {
  lassign $fix deficit corner slack margin
  set setup [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $setup] || $setup < 60.0} {
    puts "eco: $pin ([format %.1f $slack] ps at $corner) left, setup slack [format %.1f $setup] ps"
    continue
  }
  set count [expr {$deficit >= 15.0 ? 3 : $deficit >= 8.0 ? 2 : 1}]
  puts "eco: $pin [format %.1f $slack] ps hold at $corner against $margin ps, $count buffers"
  begin_fixes
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $pin BUFx2_ASAP7_75t_R
  }
}
puts "eco: [dict size $hold_deficits] hold endpoints under their margin"
