# =============================================================================
# views.tcl                Abstract and timing views of a placed block
# =============================================================================

source flow/common.tcl
read_checkpoint place

# Views are written from an SDC without drivers
set ::views_without_drivers 1
read_constraints
estimate_parasitics -placement

set views $level/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
