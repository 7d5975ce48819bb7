# =============================================================================
# eco.tcl                  Named fixes of the partition
# =============================================================================

# Setup at SS after post-route repair (run 009, -16.9 ps): every failing
# path starts at operand_buffer_index[1], whose leaf clock comes about 60 ps
# after the ALU lanes' registers that capture it. The register takes its
# clock one buffer up the tree; its own input has 345 ps of setup slack.
clock_from_parent {u_table.operand_buffer_index\[1\]_reg}
