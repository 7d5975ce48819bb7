# =============================================================================
# place.tcl                Port buffers, electrical repair and legalization
# =============================================================================

source flow/common.tcl
read_checkpoint global_place
read_constraints
apply_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
report_stage repair_design

# Legalization, then setup repair on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constrained place
report_stage place
write_facts place
write_checkpoint place
