# =============================================================================
# views.tcl                Abstract and timing views of a hardened block
# =============================================================================

source flow/common.tcl
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_checkpoint $stage

# Views are written from an SDC without drivers, with the tree built
set ::views_without_drivers 1
set ::clock_tree_built [expr {$stage ni {place scan}}]
read_constraints
if {$stage ne "final"} {
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement
  set views $level/views_placed
} else {
  set_propagated_clock [all_clocks]
  read_spef $level/final.spef
  set views $level/views
}

file mkdir $views

# The mean clock arrival at the registers, which the top's tree allows for
set channel [open $views/${design}_${corner}_clock.txt w]
puts $channel [format "%.1f" [mean_clock_arrival clk_core]]
close $channel

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
