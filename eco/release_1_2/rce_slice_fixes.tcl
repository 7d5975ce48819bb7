# =============================================================================
# eco.tcl                  Named fixes of the partition
# =============================================================================

# Setup at SS after post-route repair (run 009, -16.9 ps): every failing
# path starts at operand_buffer_index[1], whose leaf clock comes about 60 ps
# after the ALU lanes' registers that capture it. The register takes its
# clock one buffer up the tree; its own input has 345 ps of setup slack.
clock_from_parent {u_table.operand_buffer_index\[1\]_reg}

# Hold at FF after the fix above (+3.0 ps): the earlier clock reaches the
# scan input of the register next on its chain. A buffer in front of that
# scan input restores the margin that the block leaves for the top.
buffer_load {_57114_/SI} BUFx2_ASAP7_75t_L
