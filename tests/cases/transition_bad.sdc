# =============================================================================
# transition_bad.sdc       Capture constraints of the transition bad case
# =============================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg  -period 5000 [get_ports clk_reg]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
