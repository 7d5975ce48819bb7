# =============================================================================
# hold.tcl                 Hold repair of the top after its fixes
# =============================================================================

# The fixes move clock pins, and in their own session the port delays keep
# the reference pin and the parasitics of the tree before the move. Hold is
# therefore repaired here, on the routed fixes, with the constraints read
# anew and the extracted wiring of the new clock nets.
source flow/common.tcl
read_checkpoint_corners eco
set ::clock_tree_built 1
read_spef_corners $level/eco.spef
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set changed {}
set touched {}
set route_started 0
proc start_route {} {
  if {$::route_started} return
  remove_fillers
  global_route -start_incremental
  set ::route_started 1
}

# -----------------------------------------------------------------------------
# Signal slew at SS
# -----------------------------------------------------------------------------

# The fixes' reroute can lengthen a net that the fix stage left under its
# threshold, so the same rule runs again on the routed fixes.
source flow/rce/sizes.tcl

set slew_fixed 0
foreach fix [slew_fixes 290.0] {
  start_route
  switch [lindex $fix 0] {
    resize {
      lassign $fix kind name master slew net
      set inst [$block findInst $name]
      puts "hold: $name [[$inst getMaster] getName] to $master, [format %.1f $slew] ps on $net"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    buffer {
      lassign $fix kind pins master x y slew net
      set name "slew_fix_$slew_fixed"
      set objects {}
      foreach pin $pins { lappend objects {*}[get_pins $pin] }
      puts "hold: [format %.1f $slew] ps on $net, $name ($master) for [llength $pins] far loads"
      insert_buffer -load_pins $objects -buffer_cell $master -buffer_name $name -net_name ${name}_net \
        -location [list $x $y]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 64 "hold: no buffer $name" }
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
  }
  incr slew_fixed
}
puts "hold: $slew_fixed drivers strengthened or buffered for slew"

# -----------------------------------------------------------------------------
# Setup endpoints under their margin
# -----------------------------------------------------------------------------

# The NoC registers outside the columns take their clock from a copy of
# their level buffer, which brings it earlier, and the NoC input path into
# one of them read -0.2 ps at SS in this stage and -1.3 ps at sign-off
# after two cells had gone one size up (run 023). Sign-off times the port
# delays at SS alone and this session at SS and FF together, and the two
# read 8.3 ps apart on that path. Every endpoint under 25 ps at SS
# therefore has the logic cells of its worst path moved to SLVT, which keeps
# their footprint and wiring, and once they all are, the two slowest take
# the next size up. This repeats until no endpoint is left under the margin
# or nothing is left to change. Buffers are left as they are, since most of
# them on such paths are hold buffers.
proc slvt_master {name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} { return "" }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} { return "" }
  return ${stem}SL
}

set resized {}
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set moves {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 25] {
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
      puts "hold: round $round, [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]] ps, $name to $master"
    }
  }
  if {![dict size $moves]} break

  dict for {name master} $moves {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { utl::error FLW 63 "hold: no instance $name" }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[slvt_master $old] eq $master} {
      dict set swapped $name $master
      continue
    }
    dict set resized $name $master
  }
}
puts [format "hold: setup wns %.1f ps at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# A larger cell is placed and routed again, an SLVT twin keeps both
dict for {name master} $resized {
  start_route
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
  }
}
puts "hold: [dict size $swapped] cells moved to SLVT and [dict size $resized] sized up for setup"

# -----------------------------------------------------------------------------
# Endpoints under their margin
# -----------------------------------------------------------------------------

# The reroute after the post-route repair moves hold slack by up to 32 ps
# (run 014), and the project's flat timing reads some paths worse than this
# stage, which times the slices by their views. Flat, paths launched in a
# slice came out up to 12 ps worse at FF, and paths from the input ports up
# to 5 ps, since the port delays count from the mean clock arrival of the
# port registers, slices included (run 021). The views carry no derates, so
# hold at a slice input read 21 ps worse flat than here at SS and 14 ps at
# FF (run 025, l2_2_fill_data[216]). Margins of 30 and 20 ps there left
# about 8 ps of spare, which a new layout of the slice can use up, so a slice
# input keeps 40 ps at SS and 28 ps at FF. Each endpoint below its margin at
# SS or FF in the flow's constraints (3 ps, 8 ps from an input port, 15 ps
# from a slice, and those at a slice input) gets one BUFx2 in front of it,
# two if it lies 8 ps or more below and three at 15 ps or more, where its
# setup slack at SS leaves 60 ps for them.
set slice_input_margin {SS 40.0 FF 28.0}
set deficits {}
foreach corner {SS FF} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    set end_cell [[[$end pin] instance] cell]
    if {$end_cell eq "NULL" || [$end_cell name] eq "rce"} continue
    set pin "[string map {[ \\[ ] \\]} [get_full_name [[$end pin] instance]]]/[get_property [$end pin] lib_pin_name]"
    set start_cell [[[[[$end path] start_path] pin] instance] cell]
    set margin 3.0
    if {[$end_cell name] eq "rce_slice"} {
      set margin [dict get $slice_input_margin $corner]
    } elseif {[$start_cell name] eq "rce"} {
      set margin 8.0
    } elseif {[$start_cell name] eq "rce_slice"} {
      set margin 15.0
    }
    set slack [expr {[$end slack] * 1e12}]
    set deficit [expr {$margin - $slack}]
    if {$deficit <= 0} continue
    if {![dict exists $deficits $pin] || $deficit > [lindex [dict get $deficits $pin] 0]} {
      dict set deficits $pin [list $deficit $corner $slack $margin]
    }
  }
}

if {[dict size $deficits]} { start_route }
dict for {pin fix} $deficits {
  lassign $fix deficit corner slack margin
  set setup [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $setup] || $setup < 60.0} {
    puts "hold: $pin ([format %.1f $slack] ps at $corner) left, setup slack [format %.1f $setup] ps"
    continue
  }
  set count [expr {$deficit >= 15.0 ? 3 : $deficit >= 8.0 ? 2 : 1}]
  puts "hold: $pin [format %.1f $slack] ps at $corner against $margin ps, $count buffers"
  for {set i 0} {$i < $count} {incr i} {
    set name "hold_fix_[llength $changed]"
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
    set load [$block findITerm $pin]
    if {$load eq "NULL"} { utl::error FLW 60 "hold: no pin $pin" }
    set inst ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq ""} { utl::error FLW 61 "hold: no buffer in front of $pin" }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
    }
  }
}
puts "hold: [expr {[llength $changed] - [dict size $resized] - $slew_fixed}] hold buffers"

# -----------------------------------------------------------------------------
# Incremental placement and routing
# -----------------------------------------------------------------------------

if {![llength $changed] && ![dict size $swapped]} {
  write_db $level/hold.odb
  report_stage hold
  puts [format "hold: hold wns %.1f ps, nothing to repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  exit
}

# SLVT twins alone need no placement or routing
if {[llength $changed]} {
  # Only the new buffers move; fill is taken out and put back around them
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
  source flow/rce/droute.tcl
  detailed_route \
    -output_drc      $reports/hold_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  set unrouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 62 "hold: [llength [lsort -unique $unrouted]] nets of new buffers have no wire"
  }

  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_supplies
}

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

write_db $level/hold.odb
file copy -force $level/hold.odb $level/final.odb
write_def $level/final.def
write_verilog $level/final.v
extract_to_spef $level/final.spef
read_spef_corners $level/final.spef
report_stage hold
report_worst_slack -min -digits 1 >> $reports/hold.rpt
report_checks -path_delay min -digits 1 >> $reports/hold.rpt
puts [format "hold: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts eco
