# =============================================================================
# handoff_model.tcl        Timing model and abstract of the top as a block
# =============================================================================

source flow/common.tcl
read_checkpoint final
read_spef $level/final.spef
set out $::env(HANDOFF_DIR)

# Model constraints
# The top's port constraints set drivers unconditionally, and a driver on a
# clock port is counted into every arc of the model, so set_driving_cell is
# stubbed while they are read. SDC lines run in the global namespace.
set ::views_without_drivers 1
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell ""
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers
# clk_core keeps the file name of the partition's views, and the other
# clocks get one file each in the same form.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set file $out/${design}_${corner}_clock.txt
  if {$name ne "clk_core"} { set file $out/${design}_${corner}_${name}_clock.txt }
  set channel [open $file w]
  puts $channel [format "%.1f" [mean_clock_arrival $name]]
  close $channel
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
