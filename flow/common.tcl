# =============================================================================
# common.tcl               Shared setup for the OpenROAD stages
# =============================================================================

set design   $::env(DESIGN)
set level    $::env(LEVEL_DIR)
set reports  $::env(REPORT_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source flow/facts.tcl

# A constraint that names no object stops the run
namespace eval ::flow {
  variable unmatched {349 351 353 354 361 363 366}
}
rename ::sta::sta_warn ::flow::sta_warn_reported
proc ::sta::sta_warn {id msg} {
  if {$id in $::flow::unmatched} {
    utl::error FLW 1 "constraint matches nothing: $msg"
  }
  ::flow::sta_warn_reported $id $msg
}

# Physical views
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) { read_lef $lef }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

# Timing views of one corner; typical-only macros are derated in the SDC
proc read_timing_views {corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(${corner}_LIBS) { read_liberty $lib }
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
  foreach lib $::env(BLOCK_${corner}_LIBS) { read_liberty $lib }
}

proc read_checkpoint {stage} {
  read_physical_views
  read_timing_views $::corner
  read_db $::level/$stage.odb
}

# Slow and fast corners together, for hold repair after the clock tree
proc read_checkpoint_corners {stage} {
  read_physical_views
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_${corner}_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::level/$stage.odb
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Extracted parasitics of the routed design, written as SPEF and read back,
# since the timer sees extracted values only through a SPEF. The extractor
# takes via resistance from the database, which the LEF leaves at zero, so
# the platform's figures per cut are set first.
proc extract_to_spef {file} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $file
}

proc read_spef_corners {file} {
  if {[llength [sta::scenes]] > 1} {
    foreach corner [sta::scenes] { read_spef -corner $corner $file }
  } else {
    read_spef $file
  }
}

proc apply_dont_use {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Timing and area summary of a stage
proc report_stage {stage} {
  set file $::reports/$stage.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay max -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
  report_cell_usage -file $::reports/${stage}_cells.rpt
  report_threshold_mix $file
  puts [format "%s: wns %.1f ps, tns %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Share of standard cells of each threshold voltage
proc report_threshold_mix {file} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set channel [open $file a]
  dict for {vt count} $counts {
    puts $channel [format "threshold %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $total)}]]
  }
  close $channel
}

# Every endpoint has a check, every input and output a delay, every register a clock
proc check_constrained {stage} {
  set file $::reports/${stage}_unconstrained.rpt
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} return

  # Scan outputs have no path until the chains are stitched
  set names [regexp -all -inline -line {^\s+\S+$} $text]
  set warnings [regexp -all -inline -line {^Warning: .*$} $text]
  set scan_only [expr {[llength $names] > 0 && [llength $warnings] == 1 &&
    [string match "*unconstrained endpoints*" [lindex $warnings 0]]}]
  foreach name $names {
    if {![string match {scan_out\[*\]} [string trim $name]]} { set scan_only 0 }
  }
  if {$scan_only && ![llength [scan_chains]]} {
    utl::warn FLW 8 "scan outputs have no path yet, since the chains are not stitched"
    return
  }
  puts $text
  utl::error FLW 2 "the constraints leave paths unchecked, see $file"
}

# Every supply pin of every instance is on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { utl::error FLW 3 "$open supply pins are not on a supply net" }
}

# Macros inside the core, on the manufacturing grid, without overlap
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { utl::error FLW 4 "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { utl::error FLW 6 "macro $name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name lx ly ux uy
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        utl::error FLW 7 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc write_checkpoint {stage} {
  write_db $::level/$stage.odb
}
