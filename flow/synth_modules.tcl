# =============================================================================
# synth_modules.tcl        Cell counts of a level per module
# =============================================================================

yosys -import

set top     $::env(DESIGN)
set reports $::env(REPORT_DIR)
set flop_vt $::env(SYNTH_FLOP_VT)

foreach lib [concat $::env(MAP_LIBS) $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$::env(RTL_FILES) {*}$slang_args
hierarchy -check -top $top

# The same mapping as the flat netlist, one module at a time; boundaries
# keep equal registers of sibling instances apart, so totals differ slightly
synth -top $top -noabc
setundef -zero
set seq_lib [lsearch -inline -glob $::env(SEQ_LIBS) *SEQ_${flop_vt}VT_SS*]
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* \
  -dont_use *DFFHQNx3* -dont_use *DFFL* -dont_use *ASRHQN*
set abc_args [list -D $::env(SYNTH_PERIOD_PS)]
foreach lib $::env(MAP_LIBS) {
  lappend abc_args -liberty $lib
}
foreach cell $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
opt_clean -purge

set stat_args {}
foreach lib [concat $::env(MAP_LIBS) $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_modules.txt stat {*}$stat_args -top $top
