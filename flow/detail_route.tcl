# =============================================================================
# detail_route.tcl         Detailed routing and extraction
# =============================================================================

source flow/common.tcl
read_checkpoint_corners global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc      $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $level/route.odb

# Timing on extracted parasitics, which the repair after routing starts from
extract_to_spef $level/route.spef
read_spef_corners $level/route.spef
report_stage route
report_worst_slack -min -digits 1 >> $reports/route.rpt
report_checks -path_delay min -digits 1 >> $reports/route.rpt
puts [format "route: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts route
