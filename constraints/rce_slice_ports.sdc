# =============================================================================
# rce_slice_ports.sdc      Partition derates, drivers and port budgets
# =============================================================================

set period [get_property [get_clocks clk_core] period]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The line buffer macros have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Timing views are written without drivers, because the model would count the
# clock driver into every arc
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Link from the distributor, whose route takes 60% of the cycle
set link_inputs  [get_ports {lnk_valid lnk_addr[*] lnk_op lnk_fmt lnk_tag[*] lnk_data[*]}]
set link_outputs [get_ports {lnk_credit lnk_retire lnk_retire_tag[*]}]
set_input_delay  {*}$core -max [expr {0.6 * $period}] $link_inputs
set_input_delay  {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max [expr {0.6 * $period}] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# L2 slice port: 445 ps outside the top, plus the top's port buffer and wire
set l2_inputs  [get_ports {l2_rd_ready l2_fill_valid l2_fill_tag[*] l2_fill_data[*] l2_wb_ready}]
set l2_outputs [get_ports {l2_rd_valid l2_rd_addr[*] l2_rd_tag[*] l2_fill_ready l2_wb_valid l2_wb_addr[*] l2_wb_data[*]}]
set_input_delay  {*}$core -max 500 $l2_inputs
set_input_delay  {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Reset, test and BIST controls from registers at the top
set control_inputs  [get_ports {rst_core test_mode scan_en bist_mode bist_start}]
set control_outputs [get_ports {bist_done bist_fail[*]}]
set_input_delay  {*}$core -max [expr {0.6 * $period}] $control_inputs
set_input_delay  {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max [expr {0.6 * $period}] $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Scan chain ends. Each chain leaves through a lockup latch that opens on
# the falling edge, so scan_out keeps only 30% of the period outside.
set_input_delay  {*}$core -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.3 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
