# =============================================================================
# post_route.tcl           Timing repair on the routed database
# =============================================================================

source flow/common.tcl
read_checkpoint_corners route
set ::clock_tree_built 1

# The SPEF comes before the constraints, whose port delays count from the
# mean clock arrival that the parasitics set
read_spef_corners $level/route.spef
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
report_stage post_route_before
report_worst_slack -min -digits 1 >> $reports/post_route_before.rpt

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells before the repair, by name, with their master and location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock buffers
# A clock net whose slowest pin edge exceeds 60 ps at SS, which is about
# 50 ps at TT against the limit of 60, gets a stronger driver.
set stronger {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver eq "" || $worst <= 60.0} continue
  set master [[$driver getMaster] getName]
  if {![dict exists $stronger $master]} continue
  $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
  incr upsized
}
puts "post_route: $upsized clock buffers upsized for slew"

# Repair on extracted parasitics
# Only new and resized cells may move, so existing cells are locked while
# the new ones are legalized.
# POST_ROUTE_FULL_REROUTE routes every net again below. Otherwise the global
# route keeps the guides of the nets that the repair leaves alone and routes
# only the changed ones, which keeps the parasitics that the repair read. A
# level that does not set it keeps the incremental route.
set full_reroute [expr {[info exists ::env(POST_ROUTE_FULL_REROUTE)] && \
  [string is true -strict $::env(POST_ROUTE_FULL_REROUTE)]}]
if {!$full_reroute} { global_route -start_incremental }
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  utl::warn FLW 42 "post-route slew repair stopped: $message"
}
repair_timing -setup -setup_margin 0 -repair_tns 100
# The reroute below moved hold slack by up to 9.3 ps (run 007: +5.0 ps after
# repair, -4.3 ps after the reroute), so hold is repaired to 15 ps here
if {[catch {repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 5} message]} {
  utl::warn FLW 41 "post-route hold repair stopped: $message"
}

# Port buffers
# Every signal port meets a buffer, after the repair, which may remove one.
# A scan chain whose first flop needed no hold buffer was left with its scan
# input on the flop.
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 1.0], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 1.0], [$box yMin]))}]
  set name "port_buffer_$added"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_route: buffer added at port [$bterm getName]"
  incr added
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  lassign [dict get $before [$inst getName]] master location
  if {$master ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every signal wire is routed again along its guide. A reroute of only the
# touched nets stopped on untouched pins that it found no access to
# (DRT-1231).
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr routed
}
puts "post_route: $routed nets routed again"
# If the incremental route finds no room for the changed nets (GRT-0232, seen
# at the top in run 012 with 5 um between the staging macros), every net is
# routed again, and the log says so.
proc full_global_route {reports} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
  global_route -congestion_report_file $reports/congestion_post_route.rpt -congestion_iterations 100 -verbose
}
if {$full_reroute} {
  full_global_route $reports
} elseif {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_post_route.rpt} message]} {
  utl::warn FLW 43 "post-route incremental global route stopped ($message); every net is routed again"
  full_global_route $reports
}
detailed_route \
  -output_drc      $reports/post_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Fill every empty site, with the fill cells of each threshold voltage so
# that each row's implant is continued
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

# Repaired database and its timing on extracted parasitics
write_db $level/post_route.odb
extract_to_spef $level/post_route.spef
read_spef_corners $level/post_route.spef
report_stage post_route
report_worst_slack -min -digits 1 >> $reports/post_route.rpt
report_checks -path_delay min -digits 1 >> $reports/post_route.rpt
puts [format "post_route: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts post_route
