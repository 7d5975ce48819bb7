# =============================================================================
# rce_tap.sdc              Top constraints, TAP access
# =============================================================================

set ::sdc_mode tap

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]
create_clock -name tck      -period 20000 [get_ports tck]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# TAP access: instructions change test mode and the BIST select while the
# core runs, so neither is held; scan flops capture their D input
set_case_analysis 0 [get_ports scan_en]

source constraints/rce_ports.sdc

# -----------------------------------------------------------------------------
# Test mode crossings
# -----------------------------------------------------------------------------

# Test mode from the TAP bypasses the register reset synchronizer; it is
# static while the register clock runs, so one register cycle bounds it
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks tck] -to [get_clocks clk_reg]
# No hold relation between the asynchronous TAP and register clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_reg]
