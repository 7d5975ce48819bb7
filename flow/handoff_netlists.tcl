# =============================================================================
# handoff_netlists.tcl     Logical and physical netlists of a final database
# =============================================================================

source flow/common.tcl
read_checkpoint final
set out $::env(HANDOFF_DIR)

# Physical-only masters have supply pins alone (fill, decap, taps). Tie
# cells drive nets, so they stay in the logical netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set supplies_only 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set supplies_only 0 }
    }
    if {$supplies_only} { lappend physical [$master getName] }
  }
}
puts "handoff: [llength $physical] physical-only masters left out of $design.v"

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
