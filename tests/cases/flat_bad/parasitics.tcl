# =============================================================================
# parasitics.tcl           Placement parasitics of a flat check test level
# =============================================================================

set design $::env(DESIGN)
set output $::env(OUT_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Views and netlist
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The slice is a few microns square, and the top holds its four copies in
# the corners with the inverter and clock chains between them
if {$design eq "rce_slice"} {
  initialize_floorplan -die_area {0 0 5.4 5.4} -core_area {1.08 1.08 4.32 4.32} -site asap7sc7p5t
} else {
  initialize_floorplan -die_area {0 0 32.4 32.4} -core_area {2.16 2.16 30.24 30.24} -site asap7sc7p5t
  foreach {name x y} {u_slice0 2.16 2.16  u_slice1 24.84 2.16  u_slice2 2.16 24.84  u_slice3 24.84 24.84} {
    place_inst -name $name -location [list $x $y] -status FIRM
  }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -skip_io -density 0.5
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Estimated parasitics
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir $output
estimate_parasitics -placement -spef_file $output/$design.spef

if {$design eq "rce_slice"} { write_abstract_lef $output/$design.lef }
puts "wrote $output/$design.spef"
