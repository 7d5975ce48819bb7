# =============================================================================
# rce_capture.sdc          Top constraints, at-speed capture
# =============================================================================

set ::sdc_mode capture

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]
create_clock -name tck      -period 20000 [get_ports tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture: the TAP holds test mode on (the flop's QN is its inverse)
set_case_analysis 0 [get_pins {u_tap.u_test_mode.u_flop/QN}]

# Capture: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_ports.sdc
