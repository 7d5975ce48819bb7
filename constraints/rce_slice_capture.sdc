# =============================================================================
# rce_slice_capture.sdc    Partition constraints, at-speed capture
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture: test mode on, as the TAP holds it
set_case_analysis 1 [get_ports test_mode]

# Capture: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_slice_ports.sdc
