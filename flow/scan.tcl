# =============================================================================
# scan.tcl                 Placement-ordered scan chain stitching
# =============================================================================

source flow/common.tcl
read_checkpoint place
read_constraints
apply_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8
set flop_vt $::env(SYNTH_FLOP_VT)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_$flop_vt]

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

# Flops are ordered in bands of 4.32 um that alternate in direction. The
# partition bands run along x (scan in on the west edge, out on the east
# edge); the top bands run along y from east to west, because its chains
# enter from the last slice in the east and leave on the west edge.
set band [ord::microns_to_dbu 4.32]
set domains {}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} { utl::error FLW 20 "no clock port found behind [$inst getName]" }
  dict lappend members $clock $inst
}

proc serpentine {x y} {
  set band $::band
  if {$::design eq "rce_slice"} {
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
  }
  set row [expr {-$x / $band}]
  return [list $row [expr {$row % 2 ? -$y : $y}]]
}

# Flops behind one clock gate stay together, ordered by placement, and the
# groups follow one another in the order of their centres. Neighbours on a
# chain then share a branch of the clock tree, which keeps the skew between
# them, and the hold buffers on the scan paths, small.
proc gate_order {insts} {
  set gates {}
  foreach inst $insts {
    dict lappend gates [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {net group} $gates {
    set sum_x 0
    set sum_y 0
    set ordered {}
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend ordered [concat [serpentine $x $y] [list $inst]]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set count [llength $group]
    lappend groups [concat [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $ordered]]
  }
  set flops {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    foreach entry [lindex $group 2] { lappend flops [list 0 0 [lindex $entry 2]] }
  }
  return $flops
}

# The top first cuts each domain into one horizontal stripe a chain, so that
# every chain starts at the east end, next to the last slice's scan out, and
# runs west. The partition's chains are cut from one sequence.
foreach clock [dict keys $members] {
  set insts [dict get $members $clock]
  set stripes [expr {$design eq "rce" ? $chains : 1}]
  if {$stripes > 1} {
    set by_height {}
    foreach inst $insts { lappend by_height [list $inst [lindex [$inst getLocation] 1]] }
    set insts [lmap entry [lsort -integer -index 1 $by_height] {lindex $entry 0}]
  }
  set count [llength $insts]
  set flops {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last  [expr {($stripe + 1) * $count / $stripes - 1}]
    lappend flops {*}[gate_order [lrange $insts $first $last]]
  }
  dict set domains $clock $flops
}

# Core domain first, then the register port's flops, which sit at the west end
set order {}
foreach clock {clk_core clk_reg} {
  if {[dict exists $domains $clock]} { lappend order $clock }
}
foreach clock [dict keys $domains] {
  if {$clock ni $order} { utl::error FLW 21 "scan flops on an unexpected clock $clock" }
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

# Net that feeds the first flop of chain i, and the pin that the last element
# must drive. In the partition they are the scan ports; at the top the chain
# comes out of the last slice and its old net to scan_out is cut there.
# Buffers that fed the old chain end now drive nothing: remove them back to
# the first net that still has a load
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {[llength [$net getBTerms]]} return
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc chain_ends {index} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$out_port getNet]
  if {$::design eq "rce_slice"} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set start [$in_port getNet]
    if {$start eq "NULL"} {
      set start [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $start
    }
  } else {
    set start [odb::dbNet_create $block "scan_top_in_$index"]
    set slice_out [[$block findInst u_slice3] findITerm "scan_out\[$index\]"]
    $slice_out disconnect
    $slice_out connect $start
  }

  # The scan_out net is driven by a port buffer or by a constant; the chain
  # takes over the buffer input, or the net itself. The placer put a buffer
  # that a constant drove anywhere, so it is moved to its pin.
  set end ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set end [$inst findITerm A]
      place_at_port $inst $out_port
    } else {
      $iterm disconnect
    }
  }
  if {$end ne ""} {
    set old [$end getNet]
    $end disconnect
    remove_unloaded $old
    set end_net [odb::dbNet_create $block "scan_end_$index"]
    $end connect $end_net
  } else {
    set end_net $out_net
  }
  return [list $start $end_net]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc place_near {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The latch at the end of a partition's chain stands at its scan_out pin,
# so that the half cycle after the falling edge is not spent on the wire
proc place_at_port {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_lockup {name clock_net data_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return [list $latch $out]
}

set report {}
set tie_net [$block findNet scan_tie_low]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [chain_ends $chain] net end_net
  set length 0
  set previous ""
  set part 0
  foreach clock $order {
    set flops [dict get $domains $clock]
    set count [llength $flops]
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]

    # A change of clock inside a chain goes through a lockup latch on the
    # clock of the flop before it
    if {$part > 0 && $previous ne ""} {
      lassign [add_lockup "scan_lockup_${chain}_$part" [[$block findBTerm [lindex $order [expr {$part - 1}]]] getNet] $net] latch net
      place_near $latch [lindex $flops $first 2]
    }
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[incr ::unnamed]"]
        [$inst findITerm QN] connect $net
      }
      set previous $inst
      incr length
    }
    incr part
  }

  # The partition ends every chain on a lockup latch, so that the next
  # slice or the top samples the last bit half a cycle later
  if {$design eq "rce_slice"} {
    lassign [add_lockup "scan_lockup_${chain}_end" [[$block findBTerm clk_core] getNet] $net] latch net
    place_at_port $latch [$block findBTerm "scan_out\[$chain\]"]
  }

  # Join the last element to the chain's end
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  foreach iterm [$end_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach bterm [$end_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [$end_net getITerms]] == 0 && [llength [$end_net getBTerms]] == 0} {
    odb::dbNet_destroy $end_net
  }
  lappend report [list $chain $length]
}

# Tie cell and constants that nothing reads any more
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
  foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $tie_net
}
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

# Synthesis leaves one tie cell for each constant, whose net repair leaves
# alone; each load gets a tie of its own beside it
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$flop_vt/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$flop_vt/H

# -----------------------------------------------------------------------------
# Legalization and checkpoint
# -----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constrained scan
report_stage scan
write_facts scan

# Chain report for the balance check and the shift simulation. A top chain
# also counts the four slice segments, from the partition's own report.
set slice_lengths {}
if {$design eq "rce"} {
  set channel [open build/rce_slice/reports/scan_chains.json]
  set text [read $channel]
  close $channel
  foreach {match index length} [regexp -all -inline {"scan_in\[(\d+)\]", "scan_out": "[^"]+", "length": (\d+)} $text] {
    dict set slice_lengths $index $length
  }
}
set entries {}
foreach chain [scan_chains] {
  lassign $chain from to flops
  regexp {\[(\d+)\]} $from -> index
  set own [lindex [lsearch -inline -index 0 $report $index] 1]
  set total $own
  if {$design eq "rce"} {
    if {![dict exists $slice_lengths $index]} { utl::error FLW 22 "no partition length for chain $index" }
    set total [expr {$own + 4 * [dict get $slice_lengths $index]}]
  }
  if {$flops != $own} { utl::error FLW 23 "chain $index traces $flops flops, $own stitched" }
  lappend entries [format {{"scan_in": "%s", "scan_out": "%s", "length": %d, "own": %d, "inversions": %d}} \
    $from $to $total $own $total]
}
if {[llength $entries] != $chains} { utl::error FLW 24 "[llength $entries] chains traced, $chains stitched" }
set channel [open $reports/scan_chains.json w]
puts $channel "{\"design\": \"$design\", \"chains\": \[\n  [join $entries ",\n  "]\n\]}"
close $channel

write_verilog $level/scan.v
write_checkpoint scan
