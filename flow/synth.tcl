# =============================================================================
# synth.tcl                Yosys synthesis of one level
# =============================================================================

yosys -import

set top     $::env(DESIGN)
set out     $::env(LEVEL_DIR)
set reports $::env(REPORT_DIR)
set flop_vt $::env(SYNTH_FLOP_VT)

# Kit cells and macros as black boxes
foreach lib [concat $::env(MAP_LIBS) $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Hardened blocks keep their ports and lose their contents
set slang_args [list --top $top --ignore-assertions]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$::env(RTL_FILES) {*}$slang_args --keep-hierarchy
hierarchy -check -top $top

# Flat synthesis merges equal pipeline registers of sibling instances, so that
# one flop would drive every ALU lane through a long buffer tree; the modules
# named here are mapped on their own and flattened after mapping
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module*
}
synth -top $top -flatten -noabc
setundef -zero

# Registers named after the signal they hold, those with a synchronous reset
# too, so that two syntheses of one RTL give each register the same name
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*} {t:$_ALDFF*}

# A register that synthesis split off another one has no signal of its own
# (two bits of the table's head address in the slice); it is named after
# the signals around it, which the base and ECO syntheses share
yosys autoname {t:$_DFF*} {t:$_SDFF*} {t:$_ALDFF*} %u %u {n:$*} %i

# Flops map to DFFHQNx1 alone, because its scan twin SDFHx1 replaces it later
set seq_lib [lsearch -inline -glob $::env(SEQ_LIBS) *SEQ_${flop_vt}VT_SS*]
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* \
  -dont_use *DFFHQNx3* -dont_use *DFFL* -dont_use *ASRHQN*

# Delay-driven mapping at the core period
set abc_args [list -D $::env(SYNTH_PERIOD_PS)]
foreach lib $::env(MAP_LIBS) {
  lappend abc_args -liberty $lib
}
foreach cell $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
opt_clean

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${flop_vt} H -locell TIELOx1_ASAP7_75t_${flop_vt} L
insbuf -buf BUFx2_ASAP7_75t_${flop_vt} A Y
opt_clean -purge

# Flat netlist of the level
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets -driver
check -assert -mapped
set stat_args {}
foreach lib [concat $::env(MAP_LIBS) $::env(SEQ_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
# Hardened blocks are instanced without parameters, as their views have none
foreach block $::env(SYNTH_BLACKBOXES) {
  tee -q -o $out/block_cells.txt dump t:$block
  set channel [open $out/block_cells.txt]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$block
  }
}
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
