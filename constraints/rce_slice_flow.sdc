# =============================================================================
# rce_slice_flow.sdc       Partition constraints for implementation
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]

# Mode inputs stay free here, so that repair buffers scan_en and test_mode
# and fixes hold on the shift paths. The sign-off modes hold them by case
# analysis.

source constraints/rce_slice_ports.sdc

# -----------------------------------------------------------------------------
# Mode inputs
# -----------------------------------------------------------------------------

# Scan enable and test mode change only at the tester's 10 ns shift period,
# at which the sign-off shift mode times them, so they are bounded by that
# period here instead of the core clock's.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
