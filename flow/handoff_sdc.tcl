# =============================================================================
# handoff_sdc.tcl          One sign-off mode resolved into a single SDC
# =============================================================================

source flow/common.tcl
set mode $::env(HANDOFF_MODE)

# All corners in one session, so that each port budget counts from the one
# register that lies at the mean clock arrival at every corner. Sign-off
# reads one corner a session, and there the chosen register differs by corner.
read_physical_views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_${corner}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $level/final.odb
read_spef_corners $level/final.spef

# Mode constraints on the built tree, after the parasitics
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
