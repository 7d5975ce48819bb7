# =============================================================================
# rce_shift.sdc            Top constraints, scan shift
# =============================================================================

set ::sdc_mode shift

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester shifts at 100 MHz and runs the core and register clocks in phase
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
create_clock -name tck      -period 20000 [get_ports tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift: the TAP holds test mode on (the flop's QN is its inverse)
set_case_analysis 0 [get_pins {u_tap.u_test_mode.u_flop/QN}]

# Scan shift: scan flops take their SI input
set_case_analysis 1 [get_ports scan_en]

source constraints/rce_ports.sdc
