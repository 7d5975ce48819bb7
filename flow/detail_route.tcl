# =============================================================================
# detail_route.tcl         Detailed routing, fill and the final database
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

# Timing on extracted parasitics
write_db $level/final.odb
write_def $level/final.def
write_verilog $level/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
report_worst_slack -min -digits 1 >> $reports/route.rpt
report_checks -path_delay min -digits 1 >> $reports/route.rpt
puts [format "route: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts route
