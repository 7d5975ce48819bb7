# =============================================================================
# rce_func_unlinked.sdc    Flat check test case, func mode without link paths
# =============================================================================

source tests/cases/flat_bad/rce_func.sdc

# A false path through every link pin, as a constraint written too wide
set_false_path -through [get_pins u_slice*/lnk_*]
