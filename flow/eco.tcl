# =============================================================================
# eco.tcl                  Named fixes on the routed database
# =============================================================================

source flow/common.tcl
read_checkpoint_corners post_route
set ::clock_tree_built 1
read_spef_corners $level/post_route.spef
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Fixes
# -----------------------------------------------------------------------------

# flow/LEVEL/eco.tcl names each fix with the sign-off item it answers, as
#   resize INST MASTER
#   buffer_load PIN MASTER
#   clock_from_parent INST
#   buffer_loads PINS MASTER X Y
#   move INST X Y
# after begin_fixes, and the nets whose pins change are routed again below.
set touched {}
set changed {}

proc resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 50 "eco: no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::touched [$iterm getNet] }
  }
}

# A buffer in front of one load pin, which delays that pin alone
proc buffer_load {pin master} {
  set name "eco_buffer_[llength $::changed]"
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $master -buffer_name $name -net_name ${name}_net
  set load [[ord::get_db_block] findITerm $pin]
  if {$load eq "NULL"} { utl::error FLW 53 "eco: no pin $pin" }
  set inst ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $master} { utl::error FLW 54 "eco: no $master in front of $pin" }
  puts "eco: [$inst getName] ($master) in front of $pin"
  lappend ::changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend ::touched [$iterm getNet] }
  }
}

# One buffer, placed at X Y, in front of a group of load pins of one net,
# which takes their wire off the driver's net
proc buffer_loads {pins master x y} {
  set name "eco_buffer_[llength $::changed]"
  set objects {}
  foreach pin $pins { lappend objects {*}[get_pins $pin] }
  insert_buffer -load_pins $objects -buffer_cell $master -buffer_name $name -net_name ${name}_net \
    -location [list $x $y]
  set load [[ord::get_db_block] findITerm [lindex $pins 0]]
  if {$load eq "NULL"} { utl::error FLW 57 "eco: no pin [lindex $pins 0]" }
  set inst ""
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $master} { utl::error FLW 56 "eco: no $master in front of [lindex $pins 0]" }
  puts "eco: [$inst getName] ($master) in front of [llength $pins] load pins"
  lappend ::changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::touched [$iterm getNet] }
  }
}

# A cell moves to a new place, which the legalization below may shift to the
# nearest free site
proc move {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 55 "eco: no instance $name" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend ::touched [$iterm getNet] }
  }
}

# A register takes its clock from the net above its leaf, which launches it
# one clock buffer earlier
proc clock_from_parent {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 51 "eco: no instance $name" }
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
  }
  if {$parent eq "" || $parent eq "NULL"} { utl::error FLW 52 "eco: no clock buffer drives [$leaf getName]" }
  $clock disconnect
  $clock connect $parent
  lappend ::changed $inst
  lappend ::touched $leaf $parent
  puts "eco: [$inst getName] clocked from [$parent getName] instead of [$leaf getName]"
}

# The incremental route takes only the nets that change after its start. A
# fixes file that creates cells calls begin_fixes first, so that their nets
# are routed: with the fixes first, the nets of new cells that the
# legalization left in place stayed unrouted (20 open nets at the top in a
# trial of run 014). The slice's fixes were built and signed off in the
# older order, start after the fixes, and the check after the detailed route
# shows that their nets are routed.
set route_started 0
proc begin_fixes {} {
  if {$::route_started} return
  remove_fillers
  global_route -start_incremental
  set ::route_started 1
}

set fixes flow/$design/eco.tcl
if {[file exists $fixes]} { source $fixes }
puts "eco: [llength $changed] cells changed or added by the fixes of $fixes"

# -----------------------------------------------------------------------------
# Incremental placement and routing
# -----------------------------------------------------------------------------

if {[llength $changed]} {
  # Only the changed cells move; fill is taken out and put back around them
  if {!$route_started} { remove_fillers }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {!$route_started} { global_route -start_incremental }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route \
    -output_drc      $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  # Every net of a changed cell has a wire again
  set unrouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 58 "eco: [llength [lsort -unique $unrouted]] nets of changed cells have no wire: [lrange [lsort -unique $unrouted] 0 9]"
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

write_db $level/final.odb
write_def $level/final.def
write_verilog $level/final.v
if {[llength $changed]} {
  extract_to_spef $level/final.spef
} else {
  file copy -force $level/post_route.spef $level/final.spef
}
read_spef_corners $level/final.spef
report_stage eco
report_worst_slack -min -digits 1 >> $reports/eco.rpt
report_checks -path_delay min -digits 1 >> $reports/eco.rpt
puts [format "eco: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts eco
