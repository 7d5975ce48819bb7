# =============================================================================
# cts.tcl                  Clock trees and post-tree timing repair
# =============================================================================

source flow/common.tcl
read_checkpoint_corners scan
read_constraints
apply_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set vt    $::env(SYNTH_FLOP_VT)

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them far
# from the registers. Their clock pins are taken off the nets while the tree
# is built and joined to the register tree afterwards.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_source $iterm] ni {clk_core clk_reg tck}} continue
    lappend held [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $held]"

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------

set buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
clock_tree_synthesis \
  -root_buf           BUFx12f_ASAP7_75t_$vt \
  -buf_list           $buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr          none

# Clock nets of the tree below a root net, with their depth below it
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] [expr {$depth + 1}]]
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# -----------------------------------------------------------------------------
# Macro clock pins on the tree
# -----------------------------------------------------------------------------

# An SRAM takes the leaf net nearest to its clock pin, so it is clocked with
# the registers around it. A slice, whose own tree adds its insertion delay,
# takes a buffer of its own from the net SLICE_CLOCK_DEPTH levels below the
# root, placed at its clock pin.
set slice_depth [expr {[info exists ::env(SLICE_CLOCK_DEPTH)] && $::env(SLICE_CLOCK_DEPTH) ne "" ? $::env(SLICE_CLOCK_DEPTH) : 1}]
set trees {}
foreach entry $held {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $trees [$root getName]]} { dict set trees [$root getName] [tree_nets $root] }
  set nets [dict get $trees [$root getName]]

  if {[[$inst getMaster] getName] eq "rce_slice"} {
    set max_depth 0
    foreach candidate $nets { set max_depth [expr {max($max_depth, [lindex $candidate 1])}] }
    set depth [expr {min($slice_depth, $max_depth)}]
    set best ""
    foreach candidate $nets {
      lassign $candidate net net_depth
      if {$net_depth != $depth} continue
      lassign [net_driver_location $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set name "clkbuf_[$inst getName]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$vt] $name]
    [$buffer findITerm A] connect $best
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    $buffer setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]/[[$iterm getMTerm] getName] on its own buffer from [$best getName] (depth $depth)"
    continue
  }

  set best ""
  foreach candidate $nets {
    set net [lindex $candidate 0]
    if {![leaf_net $net]} continue
    lassign [net_driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $root }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect

# -----------------------------------------------------------------------------
# Timing repair against the propagated clocks
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_stage cts_tree

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
# A hold repair that reaches its buffer limit leaves the rest to the next stage
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) -max_buffer_percent 20} message]} {
  utl::warn FLW 40 "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_constrained cts
report_stage cts
report_worst_slack -min -digits 1 >> $reports/cts.rpt
report_checks -path_delay min -digits 1 >> $reports/cts.rpt
puts [format "cts: hold wns %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_facts cts
write_checkpoint cts
