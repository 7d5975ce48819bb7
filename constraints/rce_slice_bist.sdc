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

# Memory BIST: the select and each wrapper's copy of it are on (the flops'
# QN is their inverse), so the wrappers' input muxes take the engine
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_pins {*.local_mode_reg/QN}]

# Memory BIST: no scan
set_case_analysis 0 [get_ports test_mode]

# Memory BIST: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_slice_ports.sdc
