# =============================================================================
# stuck_at_bad.sdc         Capture constraints of the stuck-at bad case
# =============================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
