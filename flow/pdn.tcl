# =============================================================================
# pdn.tcl                  Power grid and supply checks
# =============================================================================

source flow/common.tcl
read_checkpoint floorplan

source flow/$design/pdn.tcl
pdngen

# Bump landing pads, at a level fed from bumps
if {[file exists flow/$design/pads.tcl]} { source flow/$design/pads.tcl }

# Supply checks
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

report_design_area
write_facts pdn
write_checkpoint pdn
