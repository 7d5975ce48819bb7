# =============================================================================
# post_route.tcl           Timing repair on the routed database
# =============================================================================

source flow/common.tcl
read_checkpoint_corners route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
read_spef_corners $level/route.spef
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

# Repair on extracted parasitics
# Only new and resized cells may move, so existing cells are locked while
# the new ones are legalized.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5} message]} {
  utl::warn FLW 41 "post-route hold repair stopped: $message"
}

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
global_route -end_incremental -congestion_report_file $reports/congestion_post_route.rpt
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

# Final database and its timing on extracted parasitics
write_db $level/final.odb
write_def $level/final.def
write_verilog $level/final.v
extract_to_spef $level/final.spef
read_spef_corners $level/final.spef
report_stage post_route
report_worst_slack -min -digits 1 >> $reports/post_route.rpt
report_checks -path_delay min -digits 1 >> $reports/post_route.rpt
puts [format "post_route: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts post_route
