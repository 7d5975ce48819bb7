# =============================================================================
# rce_func.sdc             Flat check test case, too short a core clock
# =============================================================================

set ::sdc_mode func

create_clock -name clk_core -period 150 [get_ports clk_core]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set inputs [get_ports {noc_valid l2_0_rd_ready}]
set_input_delay  -clock clk_core -max 40 $inputs
set_input_delay  -clock clk_core -min 0 $inputs
set_output_delay -clock clk_core -max 40 [get_ports noc_ready]
set_output_delay -clock clk_core -min 0 [get_ports noc_ready]
