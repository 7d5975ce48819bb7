# =============================================================================
# rce_ports.sdc            Top derates, drivers, budgets and crossings
# =============================================================================

set core_period [get_property [get_clocks clk_core] period]
set reg_period  [get_property [get_clocks clk_reg] period]
set tck_period  [get_property [get_clocks tck] period]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging and queue macros have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]
set tap  [at_mean_arrival tck]

# NoC store stream
set noc_inputs [get_ports {noc_valid noc_data[*] noc_last}]
set_input_delay  {*}$core -max 500 $noc_inputs
set_input_delay  {*}$core -min 0 $noc_inputs
set_output_delay {*}$core -max 500 [get_ports noc_ready]
set_output_delay {*}$core -min 0 [get_ports noc_ready]

# L2 slices
set l2_inputs  [get_ports {l2_*_rd_ready l2_*_fill_valid l2_*_fill_tag[*] l2_*_fill_data[*] l2_*_wb_ready}]
set l2_outputs [get_ports {l2_*_rd_valid l2_*_rd_addr[*] l2_*_rd_tag[*] l2_*_fill_ready l2_*_wb_valid l2_*_wb_addr[*] l2_*_wb_data[*]}]
set_input_delay  {*}$core -max 445 $l2_inputs
set_input_delay  {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 445 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max 2500 $reg_inputs
set_input_delay  {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 2500 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# TAP: TMS and TDI are sampled on the rising edge of TCK
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]

# TDO launches on the falling edge of TCK and the host strobes it on the next
# falling edge, so its budget counts from the falling edge; against the rising
# edge a falling-edge launch would leave no time
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]

# Scan ports, half a core cycle outside
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay  {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# The core reset pin is asynchronous and passes a synchronizer in each clock
# domain; its bound is one core cycle
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The core reset pin has no hold relation to any clock
set_false_path -hold -from [get_ports rst_core_n]

# The register reset pin is asynchronous and passes a synchronizer; its bound
# is one register cycle
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
# The register reset pin has no hold relation to any clock
set_false_path -hold -from [get_ports rst_reg_n]

# TRST clears the TAP flops asynchronously, as IEEE 1149.1 requires while TCK
# may stand still; its bound is half a TCK cycle
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $tck_period}] -from [get_ports trst_n]
# TRST has no hold relation to TCK
set_false_path -hold -from [get_ports trst_n]

# -----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# -----------------------------------------------------------------------------

# In scan shift the tester runs the core and register clocks in phase, so
# paths between them are timed as synchronous there
if {$::sdc_mode ne "shift"} {
  # Descriptor and snapshot requests from the register port reach the core
  # through synchronizers; data is held stable while the request is up, so
  # one core cycle bounds them
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
  # No hold relation between the asynchronous register and core clocks. The
  # implementation keeps the hold check, so that its repair also serves scan
  # shift, where the two clocks run in phase.
  if {$::sdc_mode ne "flow"} {
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  }

  # Acknowledges and snapshot data from the core reach the register port
  # through synchronizers; one register cycle bounds them
  set_max_delay -ignore_clock_latency $reg_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
  # No hold relation between the asynchronous core and register clocks. The
  # implementation keeps the hold check, so that its repair also serves scan
  # shift, where the two clocks run in phase.
  if {$::sdc_mode ne "flow"} {
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
  }
}

# -----------------------------------------------------------------------------
# Macros in scan shift
# -----------------------------------------------------------------------------

# Each wrapper holds its macro's read, write and chip enables low while
# scan_en is high, so in scan shift no macro reads or writes and its address,
# data and write-enable pins capture nothing. Their hold is left untimed in
# shift mode, where the case analysis on scan_en also holds every enable at
# 0; setup stays bounded by the shift period. The scan shift bench asserts
# that no macro enable is active while scan_en is high.
set macro_data_pins [get_pins {*u_macro/addr_in[*] *u_macro/we_in *u_macro/wd_in[*]
  *u_macro/raddr_in[*] *u_macro/waddr_in[*] *u_macro/wdata_in[*]}]
if {$::sdc_mode eq "shift"} {
  set_false_path -hold -to $macro_data_pins
}
# The implementation keeps hold from clk_reg for scan shift, which these
# pins no longer need, and the two clocks are asynchronous in every other mode
if {$::sdc_mode eq "flow"} {
  set_false_path -hold -from [get_clocks clk_reg] -to $macro_data_pins
}

# The queue's test point register takes the descriptor words only with a
# push, as the macro does, and in shift its D input is not selected. Its
# hold from clk_reg is therefore left untimed in shift mode and in the
# implementation, like that of the macro's data pins.
set queue_test_pins [get_pins {u_descq.u_queue.test_point*_reg/D}]
if {$::sdc_mode in {shift flow}} {
  set_false_path -hold -from [get_clocks clk_reg] -to $queue_test_pins
}

# -----------------------------------------------------------------------------
# Test clock crossings
# -----------------------------------------------------------------------------

# BIST select and start from the TAP reach the core through synchronizers,
# and test mode is static while the core runs; one core cycle bounds them
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk_core]
# The core clocks are stopped across the TCK edge that changes test mode, and
# start again at least one TCK cycle later, in Run-Test/Idle, so one TCK
# cycle bounds test mode into the core
set_max_delay -ignore_clock_latency $tck_period -from [get_pins u_tap.u_test_mode.u_flop/CLK] -to [get_clocks clk_core]
# No hold relation between the asynchronous TAP and core clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# BIST status reaches the TAP through a synchronizer; one TCK cycle bounds it
set_max_delay -ignore_clock_latency $tck_period -from [get_clocks clk_core] -to [get_clocks tck]
# No hold relation between the asynchronous core and TAP clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
