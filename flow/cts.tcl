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
    set clock [clock_source $iterm]
    if {$clock ni {clk_core clk_reg tck}} continue
    lappend held [list $iterm [$iterm getNet] $clock]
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

# Location of the sink of a net nearest a point, and its distance
proc nearest_sink {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $sink_x $sink_y $distance] }
  }
  if {$best eq ""} { return [concat [net_driver_location $net] 0] }
  return $best
}

# -----------------------------------------------------------------------------
# Clock arrivals with the tree built
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}

# Mean of the early and late arrival of a clock at a pin at the slow
# corner, in ps, taken as the sign-off port budgets take it
proc pin_arrival {name {clock clk_core} {corner SS}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock $corner]} { return 0.0 }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc net_arrival {net {clock clk_core}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock] }
  }
  return 0.0
}

proc own_clock_buffer {name master from pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $from
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  foreach iterm $pins { $iterm connect $out }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A buffer between a net and every load it has. It stands at the net's
# driver, so that a chain of them adds cell delay only. Placed at a load, the
# chain of run 010 sent the free branch 70 um away and back after the free
# and gated branches had been balanced, and clocked it about 100 ps late.
proc insert_root_buffer {net name master} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set location [net_driver_location $net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach iterm $loads { $iterm connect $out }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

# Delays a root net's loads by about gap ps at the slow corner, measured on
# the mean register arrival of the clock, in at most three rounds
proc delay_root {net clock gap prefix master} {
  set step 20.0
  set count 0
  for {set round 0} {$round < 3 && $gap > $step / 2} {incr round} {
    set added [expr {max(1, int(round($gap / $step)))}]
    set before [mean_clock_arrival $clock SS]
    for {set index 0} {$index < $added} {incr index} {
      insert_root_buffer $net ${prefix}_$count $master
      incr count
    }
    estimate_parasitics -placement
    set moved [expr {[mean_clock_arrival $clock SS] - $before}]
    set gap [expr {$gap - $moved}]
    set step [expr {max(5.0, $moved / $added)}]
  }

  # An overshoot takes the buffers nearest the source out again
  while {$gap < -$step / 2 && $count > 0} {
    incr count -1
    set before [mean_clock_arrival $clock SS]
    remove_chain_buffer [[ord::get_db_block] findInst ${prefix}_$count]
    estimate_parasitics -placement
    set gap [expr {$gap - ([mean_clock_arrival $clock SS] - $before)}]
  }
  return [list $count $gap]
}

# -----------------------------------------------------------------------------
# Gated and free branches
# -----------------------------------------------------------------------------

# The tree builder balances the free branch of a clock against the branches
# behind clock gates with a chain of delay buffers ahead of its regs root,
# which came out about 50 ps late. Buffers are taken out of that chain, or
# added to it, until the free registers and the gated ones meet at the slow
# corner.
proc register_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_source $iterm] ne $clock} continue
    lappend pins "[$inst getName]/CLK"
  }
  return $pins
}

proc mean_arrival {pins clock {corner SS}} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin $clock $corner]}] }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm connect $input }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# -----------------------------------------------------------------------------
# Gated subtrees
# -----------------------------------------------------------------------------

# The tree builder balances the subtree behind each clock gate only coarsely.
# At the top, the staging input registers came out up to 92 ps after the
# clk_core mean at SS and the link registers up to 50 ps before it (run 011,
# at global route), and both are port registers. A gate whose registers come
# more than GATE_SKEW_PS after the mean takes its clock from the net above
# its leaf, and one whose registers come more than GATE_SKEW_PS before it
# gets buffers in front of its clock pin.
proc gate_registers {gate} {
  set pins {}
  foreach entry [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

if {$::env(GATE_SKEW_PS) > 0} {
  set bound $::env(GATE_SKEW_PS)
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [clock_source $clock_pin] ne "clk_core"} continue
    set pins [gate_registers $gate]
    if {![llength $pins]} continue
    set off [expr {[mean_arrival $pins clk_core] - [mean_clock_arrival clk_core SS]}]
    if {$off > $bound} {
      set leaf [$clock_pin getNet]
      set parent [net_driver_input $leaf]
      if {$parent eq ""} continue
      $clock_pin disconnect
      $clock_pin connect $parent
      estimate_parasitics -placement
      set now [expr {[mean_arrival $pins clk_core] - [mean_clock_arrival clk_core SS]}]
      if {abs($now) >= abs($off)} {
        $clock_pin disconnect
        $clock_pin connect $leaf
        estimate_parasitics -placement
        set now $off
      }
    } elseif {$off < -$bound} {
      set net [$clock_pin getNet]
      lassign [$gate getLocation] x y
      for {set index 0} {$index < int(round(-$off / 15.0))} {incr index} {
        own_clock_buffer clkdelay_gate_${count}_$index BUFx4_ASAP7_75t_$vt $net [list $clock_pin] $x $y
        set net [$clock_pin getNet]
      }
      estimate_parasitics -placement
      set now [expr {[mean_arrival $pins clk_core] - [mean_clock_arrival clk_core SS]}]
    } else {
      continue
    }
    puts [format "%s: %d registers %.1f ps from the clk_core mean at SS, now %.1f ps" \
      [$gate getName] [llength $pins] $off $now]
    incr count
  }
}

foreach clock {clk_core clk_reg} {
  set head [$block findInst clkbuf_regs_0_$clock]
  if {$head eq "NULL"} continue
  set all [register_clock_pins $clock]
  set free {}
  foreach entry [tree_nets [[$head findITerm Y] getNet]] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend free "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  set gated {}
  set free_names [lsort $free]
  foreach pin $all {
    if {[lsearch -sorted $free_names $pin] < 0} { lappend gated $pin }
  }
  if {![llength $free] || ![llength $gated]} continue

  set step 17.0
  for {set round 0} {$round < 4} {incr round} {
    set gap [expr {[mean_arrival $free $clock] - [mean_arrival $gated $clock]}]
    puts [format "%s: %d free registers %.1f ps after %d gated ones at SS" $clock [llength $free] $gap [llength $gated]]
    if {abs($gap) < $step / 2} break
    set count [expr {max(1, int(round(abs($gap) / $step)))}]
    if {$gap > 0} {
      for {set index 0} {$index < $count} {incr index} {
        set driver ""
        foreach iterm [[[$head findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        remove_chain_buffer $driver
      }
    } else {
      for {set index 0} {$index < $count} {incr index} {
        insert_root_buffer [[$head findITerm A] getNet] clkdelay_free_${clock}_${round}_$index BUFx12f_ASAP7_75t_$vt
      }
    }
    estimate_parasitics -placement
  }
}

set trees {}
set macro_pins {}
set macro_root {}
set macro_clock {}
foreach entry $held {
  lassign $entry iterm root clock
  set inst [$iterm getInst]
  dict lappend macro_pins $inst $iterm
  dict set macro_root $inst $root
  dict set macro_clock $inst $clock
}

# -----------------------------------------------------------------------------
# Slice clock pins
# -----------------------------------------------------------------------------

# Each slice pin is fed from the clock port by a trunk of its own, with the
# same number of buffers for every slice, so the four arrive together. The
# slice's own tree adds its mean arrival, which its views give. The top's
# register tree is then delayed at its root until the slices' registers and
# the top's meet at the slow corner.
proc trunk {from name x0 y0 x1 y1 stages master} {
  set block [ord::get_db_block]
  set net $from
  for {set stage 0} {$stage < $stages} {incr stage} {
    # From the port down its column first, then along the row of the slice pins
    set along [expr {double($stage) / $stages}]
    set vertical [expr {abs($y1 - $y0)}]
    set total [expr {$vertical + abs($x1 - $x0)}]
    set run [expr {$along * $total}]
    if {$run <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $run}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($run - $vertical)}]
      set y $y1
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
    set out [odb::dbNet_create $block ${name}_${stage}_out]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  return $net
}

set slices {}
dict for {inst pins} $macro_pins {
  if {[[$inst getMaster] getName] eq "rce_slice"} { lappend slices $inst }
}
if {[llength $slices]} {
  set views [file dirname [lindex $::env(BLOCK_SS_LIBS) 0]]
  set channel [open $views/rce_slice_SS_clock.txt]
  set slice_arrival [string trim [read $channel]]
  close $channel
  set root [dict get $macro_root [lindex $slices 0]]
  set port_box [[lindex [$root getBTerms] 0] getBBox]
  set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y0 [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]

  # One buffer about every 80 um of the longest trunk
  set longest 0
  foreach inst $slices {
    set box [[lindex [dict get $macro_pins $inst] 0] getBBox]
    set longest [expr {max($longest, abs([$box xMin] - $x0) + abs([$box yMax] - $y0))}]
  }
  set stages [expr {max(2, int(ceil([ord::dbu_to_microns $longest] / 80.0)))}]

  set trunk_pins {}
  foreach inst $slices {
    set pins [dict get $macro_pins $inst]
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
    set end [trunk $root clktrunk_[$inst getName] $x0 $y0 $pin_x $pin_y $stages BUFx12f_ASAP7_75t_$vt]
    own_clock_buffer clkbuf_[$inst getName] BUFx12f_ASAP7_75t_$vt $end $pins $pin_x $pin_y
    lappend trunk_pins [$inst getName]/clk_core
    dict unset macro_pins $inst
  }
  estimate_parasitics -placement

  # Delay the top's register tree, which is every load of the port net
  # but the trunks, until it meets the slices' registers
  set moved_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]]} { lappend moved_loads $iterm }
  }
  set tree_net $root
  if {[llength $moved_loads]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$vt] clkdelay_core_root]
    set tree_net [odb::dbNet_create $block clkdelay_core_root_out]
    $tree_net setSigType CLOCK
    foreach iterm $moved_loads { $iterm connect $tree_net }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $tree_net
    $buffer setLocation {*}[[[lindex $moved_loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  set slice_pins 0.0
  foreach name $trunk_pins { set slice_pins [expr {$slice_pins + [pin_arrival $name] / [llength $trunk_pins]}] }
  set late [expr {$slice_pins + $slice_arrival - [mean_clock_arrival clk_core SS]}]
  puts [format "slice pins %.1f ps, slice registers %.1f ps, top registers %.1f ps at SS" \
    $slice_pins [expr {$slice_pins + $slice_arrival}] [mean_clock_arrival clk_core SS]]
  if {$late > 5.0} {
    lassign [delay_root $tree_net clk_core $late clkdelay_core BUFx12f_ASAP7_75t_$vt] count left
    puts [format "clk_core register tree delayed by %d buffers, %.1f ps left" $count $left]
  } elseif {$late < -5.0} {
    # Slices ahead of the top take buffers at the ends of their trunks
    set added [expr {int(round(-$late / 15.0))}]
    foreach inst $slices {
      set net [[[$block findInst clkbuf_[$inst getName]] findITerm A] getNet]
      for {set index 0} {$index < $added} {incr index} {
        insert_root_buffer $net clkdelay_[$inst getName]_$index BUFx12f_ASAP7_75t_$vt
      }
    }
    estimate_parasitics -placement
    puts "slice trunks lengthened by $added buffers"
  }
  foreach name $trunk_pins {
    puts [format "%s at %.1f ps, registers %.1f ps against the top's %.1f ps" $name [pin_arrival $name] \
      [expr {[pin_arrival $name] + $slice_arrival}] [mean_clock_arrival clk_core SS]]
  }
}

# -----------------------------------------------------------------------------
# Register clock against the core clock
# -----------------------------------------------------------------------------

# The tester drives clk_core and clk_reg in phase in shift mode, so every
# path between them is timed there. The small register tree is delayed at
# its root to the core tree's mean arrival at the slow corner, which keeps
# hold repair off those paths. It is delayed ahead of the SRAM clocks, whose
# taps are judged against the registers that launch into them, clk_reg's among
# them.
if {[$block findBTerm clk_reg] ne "NULL"} {
  set gap [expr {[mean_clock_arrival clk_core SS] - [mean_clock_arrival clk_reg SS]}]
  lassign [delay_root [[$block findBTerm clk_reg] getNet] clk_reg $gap clkdelay_reg BUFx12f_ASAP7_75t_$vt] count left
  puts [format "clk_reg register tree delayed by %d buffers, %.1f ps left to the core mean at SS" $count $left]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# An SRAM gets a buffer of its own at its clock pins, whose input taps the
# register tree where the macro clock comes SRAM_CLOCK_LEAD_PS ahead of the
# registers that drive its inputs at the fast corner, so that the write
# keeps the macro's 50 ps hold time with few buffers. The lead is judged at
# FF because wire delay does not scale with the corner: a tap that led by
# 35 ps at SS trailed by 80 ps at FF. At SS the clock may lead by at most
# SRAM_CLOCK_MAX_LEAD_PS, which bounds what the address and write setup
# lose. The two clock pins of 25 fF each would otherwise double the load of
# a leaf net.
proc launch_clock_pins {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] 0] }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(SDFH|DFF|DLL)} [[$driver getMaster] getName]]} {
        dict set found "[$driver getName]/CLK" 1
      } elseif {$depth < 3} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  return [dict keys $found]
}

dict for {inst pins} $macro_pins {
  set root [dict get $macro_root $inst]
  if {![dict exists $trees $root]} { dict set trees $root [tree_nets $root] }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [dict get $macro_clock $inst]

  # Launching registers and the leaf nets that clock them. Registers of
  # clk_reg count too, since shift mode runs both clocks in phase.
  set launch {}
  set leaves {}
  set launch_ff 0.0
  set launch_ss 0.0
  foreach name [launch_clock_pins $inst] {
    set iterm [[$block findInst [file dirname $name]] findITerm CLK]
    set source [clock_source $iterm]
    if {$source ni {clk_core clk_reg}} continue
    lappend launch $name
    set launch_ff [expr {$launch_ff + [pin_arrival $name $source FF]}]
    set launch_ss [expr {$launch_ss + [pin_arrival $name $source SS]}]
    if {$source eq $clock} { dict incr leaves [$iterm getNet] }
  }
  if {[llength $launch]} {
    set target [expr {$launch_ff / [llength $launch] - $::env(SRAM_CLOCK_LEAD_PS)}]
    set earliest [expr {$launch_ss / [llength $launch] - $::env(SRAM_CLOCK_MAX_LEAD_PS)}]
  } else {
    set target [mean_clock_arrival $clock FF]
    set earliest [expr {[mean_clock_arrival $clock SS] - $::env(SRAM_CLOCK_MAX_LEAD_PS)}]
  }

  # Candidates: the leaf nets of most launching registers, then the leaf
  # net nearest the clock pins
  set tree {}
  foreach entry [dict get $trees $root] { dict set tree [lindex $entry 0] 1 }
  set ranked {}
  foreach {leaf count} [lsort -integer -decreasing -stride 2 -index 1 $leaves] {
    if {[dict exists $tree $leaf]} { lappend ranked $leaf $count }
  }
  set candidates [lrange $ranked 0 5]
  set nearest ""
  foreach entry [dict get $trees $root] {
    set net [lindex $entry 0]
    if {![leaf_net $net]} continue
    lassign [net_driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} { lappend candidates $nearest 0 }

  set name "clkbuf_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]"
  set buffer ""
  set best ""
  # Each candidate leaf net is tried as the buffer's input, then each net
  # above it towards the root, until the arrival reaches the target. The
  # buffer stands at the clock pins, so that its long wire, if any, is the
  # input with one gate load. Driving the 50 fF of the pins over 150 um
  # came out 130 ps slower at the fast corner than the registers' tree,
  # whose delay is mostly in cells, and undid the lead there.
  set tried {}
  foreach {leaf count} $candidates {
    set tap $leaf
    for {set up 0} {$up < 8} {incr up} {
      if {$tap eq "" || ![dict exists $tree $tap]} break
      if {[dict exists $tried [$tap getName]]} {
        set arrival [dict get $tried [$tap getName]]
      } else {
        lassign [nearest_sink $tap $pin_x $pin_y] sink_x sink_y distance
        if {$up > 0 && $distance > [ord::microns_to_dbu 80.0]} break
        set x $pin_x
        set y $pin_y
        if {$buffer eq ""} {
          own_clock_buffer $name BUFx12f_ASAP7_75t_$vt $tap $pins $x $y
          set buffer [$block findInst $name]
        } else {
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $tap
          $buffer setLocation $x $y
        }
        estimate_parasitics -placement
        set clock_pin "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"
        set arrival [pin_arrival $clock_pin $clock FF]
        set arrival_ss [pin_arrival $clock_pin $clock SS]
        dict set tried [$tap getName] $arrival
        set error [expr {abs($arrival - $target) + 10.0 * max(0.0, $earliest - $arrival_ss)}]
        if {$best eq "" || $error < $best_error} {
          set best $tap
          set best_location [list $x $y]
          set best_arrival $arrival
          set best_error $error
        }
      }
      if {$arrival <= $target} break
      set tap [net_driver_input $tap]
    }
  }
  if {$best eq ""} {
    own_clock_buffer $name BUFx12f_ASAP7_75t_$vt $root $pins $pin_x $pin_y
    puts "[$inst getName] clock on its own buffer from the root"
    continue
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  $buffer setLocation {*}$best_location
  puts [format "%s clock on its own buffer from %s, %.1f ps at FF against a target of %.1f ps (%d launching registers, %d places)" \
    [$inst getName] [$best getName] $best_arrival $target [llength $launch] [dict size $tried]]
}
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair against the propagated clocks
# -----------------------------------------------------------------------------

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
# At the top, mirroring after the tree gave different results in two runs from
# equal inputs at 8 threads, and every later stage follows it: the top keeps
# the placement stage's mirroring
if {$design ne "rce"} {
  optimize_mirroring
}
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
