# =============================================================================
# global_place.tcl         Global placement
# =============================================================================

source flow/common.tcl
read_checkpoint pdn
read_constraints
apply_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_io

estimate_parasitics -placement
check_constrained global_place
report_stage global_place
write_facts global_place
write_checkpoint global_place
