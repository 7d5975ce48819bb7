# =============================================================================
# global_route.tcl         Global routing and repair on routed estimates
# =============================================================================

source flow/common.tcl
read_checkpoint_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lower layers keep room for pin access, as the cells' M1 and M2 are dense
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_stage global_route_before_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
# A hold repair that reaches its buffer limit leaves the rest to the next stage
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -max_buffer_percent 20} message]} {
  utl::warn FLW 40 "hold repair stopped: $message"
}
# GR_FULL_REROUTE routes every net again after the repair. The incremental
# route leaves the routes of untouched nets in place, so the nets that the
# repair changed take whatever resources are left, and at the top some of
# them were detoured across the die (a staging read data net of 153 fF).
if {$::env(GR_FULL_REROUTE)} {
  detailed_placement
  global_route -congestion_report_file $reports/congestion_repair.rpt -congestion_iterations 100 -verbose
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
}

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
check_constrained global_route
report_stage global_route
report_worst_slack -min -digits 1 >> $reports/global_route.rpt
report_checks -path_delay min -digits 1 >> $reports/global_route.rpt
puts [format "global_route: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts global_route
write_checkpoint global_route
