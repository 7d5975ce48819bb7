# =============================================================================
# flat_timing_dev.tcl      Netlist and placement parasitics of a level
# =============================================================================

set design $::env(DESIGN)
set output $::env(DEV_DIR)/$design

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Views and database
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] { read_liberty $lib }
read_db $::env(PLACED_DB)

# -----------------------------------------------------------------------------
# Estimated parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir $output/layout $output/parasitics
estimate_parasitics -placement -spef_file $output/parasitics/SS.spef

# Taps, fill and decap have no signal pins and stay out of the netlist, as
# in the sign-off's own
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $output/layout/final.v

# ASAP7 has one RC set, so the slow and fast files hold the same estimate
file copy -force $output/parasitics/SS.spef $output/parasitics/FF.spef
puts "wrote $output/layout/final.v and $output/parasitics/{SS,FF}.spef"
