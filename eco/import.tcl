# =============================================================================
# import.tcl               Functional patch into a routed database
# =============================================================================

source flow/common.tcl
read_physical_views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_ODB)
read_spef_corners $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Worst paths into the registers that the patch changes, before it
set patch_file $::env(ECO_PATCH)
set registers {}
set channel [open $patch_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "patch_register"} { lappend registers [lindex $line 1] }
}
close $channel
proc report_changed {file} {
  set pins {}
  foreach name $::registers { lappend pins [get_pins -quiet "$name/D"] }
  report_checks -path_delay max -to $pins -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay min -to $pins -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay max -to $pins -fields {slew capacitance fanout} -digits 1 >> $file
}
set report $reports/import_paths.rpt
set channel [open $report w]
puts $channel "Before the patch"
close $channel
report_changed $report

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set added {}
set touched {}
set old_data {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match "$::env(ECO_PREFIX)_*" $name]} { utl::error FLW 60 "import: no net $name" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc patch_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 61 "import: no master $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net_name} $connections {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::touched $net_name
  }
  lappend ::added $inst
}

proc patch_register {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 62 "import: no register $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_data [$old getName]
    lappend ::touched [$old getName]
  }
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  lappend ::touched $net_name
}

source $patch_file

# Gates left without loads go, back to the first gate that still has one.
# Registers, macros, clock cells and physical cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set masters_removed {}
set work $old_data
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$driver isDoNotTouch]} continue
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[has_loads $pin_net]} { set live 1 }
      lappend outputs [$pin_net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  if {$live} continue
  lappend removed [$driver getName]
  dict incr masters_removed [$master getName]
  odb::dbInst_destroy $driver
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  }
  foreach name $inputs {
    lappend touched $name
    lappend work $name
  }
}
puts "import: [llength $added] cells added, [llength $removed] removed"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it connects to, in a
# few passes, since new cells also connect to one another
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed [$neighbour getName]]} continue
        set box [$neighbour getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added { $inst setPlacementStatus PLACED }

proc place_added {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::added_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
place_added

# -----------------------------------------------------------------------------
# Repair of the patch
# -----------------------------------------------------------------------------

# Synthesis leaves slew and fanout to the layout flow, so the new cells get
# the base flow's electrical and setup repair. Every other cell and every
# net that the patch did not touch is held, so that the repair stays inside
# the patch.
set touched_names [dict create]
foreach name $touched { dict set touched_names $name 1 }
set masters_before [dict create]
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $added_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_names [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
apply_dont_use
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence sizeup
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

set repaired 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
    dict set added_names $name 1
    incr repaired
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $added_names $name]} { utl::error FLW 63 "import: repair resized the held cell $name" }
    incr resized
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [[$iterm getNet] getName] }
  }
}
puts "import: repair added $repaired cells and resized $resized new ones"
place_added

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The detailed route can find no access point at a pin that the patch leaves
# alone (DRT-1231), and then stops. The nets of such pins are routed again
# with the patch.
if {[info exists ::env(ECO_ROUTE_PINS)]} {
  foreach pin [regexp -all -inline {\S+} $::env(ECO_ROUTE_PINS)] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 64 "import: no net at $pin" }
    lappend touched [[$iterm getNet] getName]
  }
}

set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "import: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_import.rpt
detailed_route \
  -output_drc      $reports/import_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Database for the named fixes
# -----------------------------------------------------------------------------

write_db $level/post_route.odb
extract_to_spef $level/post_route.spef
read_spef_corners $level/post_route.spef
set channel [open $report a]
puts $channel "\nAfter the patch"
puts $channel "cells added   [llength $added] (repair $repaired)"
puts $channel "cells removed [llength $removed]"
puts $channel "nets routed again $rerouted"
dict for {master count} $masters_removed { puts $channel [format "removed %-32s %d" $master $count] }
close $channel
report_changed $report
report_stage import
puts [format "import: setup wns %.1f ps, hold wns %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
