# =============================================================================
# rce_slice_bist.sdc       Partition constraints, memory BIST
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Memory BIST: the wrappers' input muxes select the engine
set_case_analysis 1 [get_ports bist_mode]

# Memory BIST: no scan
set_case_analysis 0 [get_ports test_mode]

# Memory BIST: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_slice_ports.sdc
