# =============================================================================
# rce_flow.sdc             Top constraints for implementation
# =============================================================================

set ::sdc_mode flow

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]
create_clock -name tck      -period 20000 [get_ports tck]

# Mode inputs stay free here, so that repair buffers scan_en and test_mode
# and fixes hold on the shift paths. The sign-off modes hold them by case
# analysis.

source constraints/rce_ports.sdc

# -----------------------------------------------------------------------------
# Mode inputs
# -----------------------------------------------------------------------------

# Scan enable and test mode change only at the tester's 10 ns shift period,
# at which the sign-off shift mode times them, so they are bounded by that
# period here instead of the core clock's.
set_max_delay 10000 -from [get_ports scan_en]
set_max_delay 10000 -through [get_pins {u_tap.u_test_mode.u_flop/QN}]
