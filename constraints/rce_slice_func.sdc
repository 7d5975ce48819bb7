# =============================================================================
# rce_slice_func.sdc       Partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: no scan
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_slice_ports.sdc
