# =============================================================================
# facts.tcl                Floorplan facts of a stage as JSON
# =============================================================================

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Edge of a box that a point lies nearest to
proc nearest_side {box x y} {
  set distances [list \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north]
  set best ""
  foreach {distance side} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# Side of a placed macro on which its signal pins lie
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set count 0
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    dict incr sides [nearest_side $box [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set best ""
  dict for {side count} $sides {
    if {$best eq "" || $count > [dict get $sides $best]} { set best $side }
  }
  return $best
}

# Smallest keep-out margin around a macro from the placement blockages that
# cover it, in microns; -1 when none covers it
proc macro_keepout {inst} {
  set box [$inst getBBox]
  set best -1
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] > [$box xMin] || [$area yMin] > [$box yMin] ||
        [$area xMax] < [$box xMax] || [$area yMax] < [$box yMax]} continue
    set core [[ord::get_db_block] getCoreArea]
    set margins {}
    foreach {outer inner edge} [list [$area xMin] [$box xMin] [$core xMin] [$box xMax] [$area xMax] [$core xMax] \
                                     [$area yMin] [$box yMin] [$core yMin] [$box yMax] [$area yMax] [$core yMax]] {
      # A side flush with the core edge needs no keep-out
      if {$inner == $edge || $outer == $edge} continue
      lappend margins [expr {abs($inner - $outer)}]
    }
    if {[llength $margins]} {
      set margin [ord::dbu_to_microns [tcl::mathfunc::min {*}$margins]]
      if {$margin > $best} { set best $margin }
    }
  }
  return $best
}

# Next element of a scan chain after a net: the nearest scan input reached
# through buffers only, so functional loads on the same net are passed over.
# Returns the net that continues the chain, with the kind of element found.
proc scan_next {net} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} { return [list port [$out getName]] }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch [[$inst findITerm Q] getNet]]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend buffers [[$inst findITerm Y] getNet]
      }
    }
    if {$depth < 8} {
      foreach buffer $buffers {
        if {$buffer ne "NULL"} { lappend queue [list $buffer [expr {$depth + 1}]] }
      }
    }
  }
  return [list none ""]
}

# Scan chains from each scan_in port to a scan_out port; a hardened block
# hands the chain to its scan_out of the same index
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set flops 0
    set end ""
    for {set steps 0} {$net ne "NULL" && $net ne "" && $steps < 100000} {incr steps} {
      lassign [scan_next $net] kind next
      if {$kind eq "port"} {
        set end $next
        break
      }
      if {$kind eq "none"} break
      if {$kind eq "flop"} { incr flops }
      set net $next
    }
    if {$flops > 0} { lappend chains [list [$bterm getName] $end $flops] }
  }
  return $chains
}

proc write_facts {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros {}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros [format {{"name": %s, "master": %s, "box": %s, "orientation": %s, "pin_side": %s, "keepout_um": %.3f, "status": %s}} \
        [json_string [$inst getName]] [json_string [$master getName]] [json_box [$inst getBBox]] \
        [json_string [$inst getOrient]] [json_string [macro_pin_side $inst]] [macro_keepout $inst] \
        [json_string [$inst getPlacementStatus]]]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set pins {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set layer ""
    set side ""
    set x 0
    set y 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [nearest_side $die $x $y]
      }
    }
    lappend pins [format {{"name": %s, "side": %s, "layer": %s, "x": %.3f, "y": %.3f}} \
      [json_string [$bterm getName]] [json_string $side] [json_string $layer] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  set chains {}
  foreach chain [scan_chains] {
    lassign $chain from to flops
    lappend chains [format {{"from": %s, "to": %s, "flops": %d}} [json_string $from] [json_string $to] $flops]
  }

  set file [open $::reports/${stage}_facts.json w]
  puts $file "{"
  puts $file "  \"design\": [json_string $::design],"
  puts $file "  \"stage\": [json_string $stage],"
  puts $file "  \"die\": [json_box $die],"
  puts $file "  \"core\": [json_box $core],"
  puts $file "  \"cells\": $cells,"
  puts $file [format {  "cell_area_um2": %.3f,} $cell_area]
  puts $file [format {  "macro_area_um2": %.3f,} $macro_area]
  puts $file [format {  "utilization_pct": %.3f,} [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $file "  \"min_routing_layer\": [json_string $::env(MIN_ROUTING_LAYER)],"
  puts $file "  \"max_routing_layer\": [json_string $::env(MAX_ROUTING_LAYER)],"
  puts $file "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
  puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
  puts $file "  \"scan_chains\": \[[join $chains ", "]\]"
  puts $file "}"
  close $file
}
