# =============================================================================
# rce_slice_shift.sdc      Partition constraints, scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester shifts at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift: test mode on, as the TAP holds it
set_case_analysis 1 [get_ports test_mode]

# Scan shift: scan flops take their SI input
set_case_analysis 1 [get_ports scan_en]

source constraints/rce_slice_ports.sdc
