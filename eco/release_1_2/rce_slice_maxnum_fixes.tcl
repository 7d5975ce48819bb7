# =============================================================================
# rce_slice_fixes.tcl      Named fixes of the partition after the maxnum patch
# =============================================================================

# Setup at SS after the patch (-0.1 ps, +0.2 ps before it): the forwarding
# path from u_l2port.operand_hold into lane 3's old_operand[12] came 0.2 ps
# slower where the patch's routing passed its last gates. Its AND-OR gate,
# which waits on the slow broadcast net, takes the SLVT cell.
resize _48646_ AO21x1_ASAP7_75t_SL
