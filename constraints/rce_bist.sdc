# =============================================================================
# rce_bist.sdc             Top constraints, memory BIST
# =============================================================================

set ::sdc_mode bist

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]
create_clock -name tck      -period 20000 [get_ports tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Memory BIST: the synchronized BIST select and each wrapper's copy of it
# are on (the flops' QN is their inverse), so the engines run and the
# wrappers' input muxes take them
set_case_analysis 0 [get_pins {u_sync_bist_mode.q_reg/QN}]
set_case_analysis 0 [get_pins {*.local_mode_reg/QN}]

# Memory BIST: the TAP holds test mode off (the flop's QN is its inverse)
set_case_analysis 1 [get_pins {u_tap.u_test_mode.u_flop/QN}]

# Memory BIST: scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_ports.sdc
