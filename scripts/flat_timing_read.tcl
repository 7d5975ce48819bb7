# =============================================================================
# flat_timing_read.tcl     Flat netlist, parasitics and SDC of one mode
# =============================================================================

namespace eval ::flat {
  variable passed 0
  variable failed 0
  variable unmatched {}
}

proc ::flat::item {name passed figure} {
  if {$passed} { incr ::flat::passed } else { incr ::flat::failed }
  puts [format "%-5s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc ::flat::finish {} {
  puts "$::flat::passed passed, $::flat::failed failed"
  exit [expr {$::flat::failed > 0}]
}

proc ::flat::stop {name message} {
  item $name 0 $message
  finish
}

proc ::flat::ps {seconds} {
  return [format "%+.1f ps" [expr {$seconds * 1e12}]]
}

set mode   $::env(MODE)
set corner $::env(CORNER)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set slice_copies [expr {[info exists ::env(SLICE_COPIES)] ? $::env(SLICE_COPIES) : 4}]
set output $::env(OUT_DIR)
set session $mode/$corner
file mkdir $output

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} { ::flat::stop input/$session "$name $::env($name) is missing" }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} { ::flat::stop input/$session "Liberty $lib is missing" }
}
if {$clocks ni {propagated ideal}} { ::flat::stop input/$session "CLOCKS is $clocks, not propagated or ideal" }

# A constraint that names nothing is an error, as in the flow
rename ::sta::sta_warn ::sta::flat_warn_reported
proc ::sta::sta_warn {id message} {
  if {$id in {349 351 353 354 361 363 366}} { lappend ::flat::unmatched "$id $message" }
  ::sta::flat_warn_reported $id $message
}

# The SPEF reader warns once for each node of a net that has the name of an
# instance (scan_tie_low), which floods the log. The annotation report below
# counts such nets, so the warning is muted with the kit's Liberty one.
suppress_msg 1212 1652

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

set start [clock seconds]
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design rce} message]} { ::flat::stop input/$session "link_design: $message" }

set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $inst] }
}
if {[llength $black_boxes]} {
  ::flat::stop input/$session "[llength $black_boxes] instances without Liberty, first [lindex $black_boxes 0]"
}

set slices [get_cells -quiet -filter "ref_name == rce_slice" *]
if {[llength $slices] != $slice_copies} {
  ::flat::stop input/$session "[llength $slices] instances of rce_slice, expected $slice_copies"
}

# The parasitics are read once. A file read again with -path adds its
# capacitance to the first, and one read again without it leaves the nets
# that cross into a slice partly annotated.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC measures the mean clock arrival for its port budgets, so it is read
# after the parasitics, as the sign-off reads it once the tree is built. The
# loads that it sets then are still timed in this OpenSTA.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
if {[catch {read_sdc $::env(SDC_FILE)} message]} { ::flat::stop sdc/$session "read_sdc: $message" }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

set loaded [expr {[clock seconds] - $start}]
::flat::item sdc/$session [expr {![llength $::flat::unmatched]}] \
  [expr {[llength $::flat::unmatched] ? "names nothing: [lindex $::flat::unmatched 0]" : "[file tail $::env(SDC_FILE)], every name matched, $clocks clocks"}]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

set annotation $output/${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
  ::flat::stop parasitics/$session "no counts in $annotation"
}

# A driver whose net has no load (a clock tree's dummy load, a dangling
# buffer) has no parasitics to read, so it is left out of the count
proc ::flat::has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

set section ""
set missing {}
set partial {}
set loadless 0
foreach line [split $text "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers." $line]} {
    set section missing
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {![::flat::has_load $name]} {
      incr loadless
    } else {
      lappend $section $name
    }
  }
}
::flat::item parasitics/$session [expr {![llength $missing] && ![llength $partial]}] \
  [format "%d drivers unannotated, %d partially, %d without load left out%s" [llength $missing] [llength $partial] $loadless \
    [expr {[llength $missing] + [llength $partial] ? ", first [lindex [concat $missing $partial] 0]" : ""}]]
