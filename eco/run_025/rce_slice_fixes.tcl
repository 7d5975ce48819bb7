# =============================================================================
# rce_slice_fixes.tcl      Named fixes of the partition in run 025
# =============================================================================

# Setup at SS after post-route repair (run 025, -9.9 ps as in run 009): every
# failing path starts at operand_buffer_index[1], whose leaf clock comes about
# 55 ps after the ALU lanes' registers that capture it. The register takes its
# clock one buffer up the tree; its own input has ample setup slack.
set launch {u_table.operand_buffer_index\[1\]_reg}
clock_from_parent $launch

# Hold at FF after the fix above: the earlier clock reaches the scan input of
# the register next on its chain. A buffer in front of that scan input
# restores the margin that the block leaves for the top. The successor is
# found through the buffers on the launch register's output, since the
# placement orders the chain.
set successor ""
set nets [list [[[[ord::get_db_block] findInst $launch] findITerm QN] getNet]]
while {[llength $nets] && $successor eq ""} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor "[$load getName]/SI"
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      lappend nets [[$load findITerm Y] getNet]
    }
  }
}
if {$successor eq ""} { utl::error FLW 59 "eco: no scan input follows $launch" }
buffer_load $successor BUFx2_ASAP7_75t_L
