# =============================================================================
# rce_slice_fixes.tcl      Named fixes of the partition after the maxnum patch
# =============================================================================

# None. The fix stage routes nothing and writes the imported patch as the
# final database.
