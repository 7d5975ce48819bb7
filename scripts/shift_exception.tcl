# =============================================================================
# shift_exception.tcl      Macro pins of the scan shift false path
# =============================================================================

set passed 0
set failed 0

proc item {name pass figure} {
  if {$pass} { incr ::passed } else { incr ::failed }
  puts [format "%-5s %-40s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc stop {name message} {
  item $name 0 $message
  finish
}

# Pins of each macro cell by role
set roles {
  fakeram7_64x256    {data {addr_in wd_in we_in}       enable {ce_in}         clock {clk}}
  fakeregfile_128x64 {data {raddr_in waddr_in wdata_in} enable {ren_in wen_in} clock {rclk wclk}}
}

proc pins {count} {
  return [expr {$count == 1 ? "1 pin" : "$count pins"}]
}

proc role {cell pin} {
  if {![dict exists $::roles $cell]} { return "" }
  dict for {role names} [dict get $::roles $cell] {
    if {$pin in $names} { return $role }
  }
  return other
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set top      [expr {[info exists ::env(TOP)] ? $::env(TOP) : "rce"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rce_shift.sdc"}]
set override [expr {[info exists ::env(PIN_OVERRIDE)] ? $::env(PIN_OVERRIDE) : ""}]
set macros   [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]

if {![info exists ::env(NETLIST)] || ![info exists ::env(LIBS)]} { stop input "NETLIST and LIBS must be set" }
foreach file [concat $::env(NETLIST) $::env(LIBS) $sdc_file $override] {
  if {![file readable $file]} { stop input "$file is missing" }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# The kit's Liberty warns of timing groups from output ports, which floods the log
suppress_msg 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)

# Filler, decap and tap cells of a placed netlist have neither Liberty nor
# pins, so they link as empty black boxes and are left out
suppress_msg 198
if {[catch {link_design $top} message]} { stop input "link_design: $message" }

set black_boxes {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    lappend black_boxes [get_full_name $inst]
  } else {
    incr physical
  }
}
if {[llength $black_boxes]} {
  stop input "[llength $black_boxes] instances without Liberty, first [lindex $black_boxes 0]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Sourced rather than read, so that the SDC's variables stay visible here
if {[catch {source $sdc_file} message]} { stop sdc "$sdc_file: $message" }
if {$override ne "" && [catch {source $override} message]} { stop sdc "$override: $message" }
if {![info exists macro_data_pins]} { stop sdc "$sdc_file sets no macro_data_pins" }
puts "shift exception: $::env(NETLIST) with [file tail $sdc_file][expr {$override ne "" ? " and $override" : ""}],\
  $physical physical cells left out"

# -----------------------------------------------------------------------------
# Matched pins
# -----------------------------------------------------------------------------

set matched {}
set counts {}
foreach pin $macro_data_pins {
  set cell [get_property [$pin instance] ref_name]
  set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
  dict set matched [get_full_name $pin] 1
  dict incr counts $cell/$name
}

# -----------------------------------------------------------------------------
# Data pins of every macro
# -----------------------------------------------------------------------------

# The exception holds only while every enable is low, so each one must also
# be a constant 0 under the mode's case analysis on scan_en
set instances {}
set expected {}
set missing {}
set first_missing {}
set enables 0
set enables_free {}
foreach cell [dict keys $roles] {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
    dict incr instances $cell
    foreach pin [get_pins -of_objects $inst] {
      set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
      if {[role $cell $name] eq "enable"} {
        incr enables
        if {[sta::pin_sim_logic_value $pin] ne "0"} { lappend enables_free [get_full_name $pin] }
      }
      if {[role $cell $name] ne "data"} continue
      dict incr expected $cell/$name
      if {![dict exists $matched [get_full_name $pin]]} {
        dict incr missing $cell/$name
        if {![dict exists $first_missing $cell/$name]} { dict set first_missing $cell/$name [get_full_name $pin] }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-20s %-10s %-8s %10s %10s %9s" cell pin role instances matched missing]
foreach key [lsort [dict keys [dict merge $counts $expected]]] {
  lassign [split $key /] cell name
  set role [role $cell $name]
  puts [format "%-20s %-10s %-8s %10d %10d %9s" $cell $name [expr {$role eq "" ? "-" : $role}] \
    [expr {[dict exists $instances $cell] ? [dict get $instances $cell] : 0}] \
    [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] \
    [expr {$role ne "data" ? "-" : [dict exists $missing $key] ? [dict get $missing $key] : 0}]]
}

set macro_count [tcl::mathop::+ 0 {*}[dict values $instances]]
set data_count  [tcl::mathop::+ 0 {*}[dict values $expected]]
set match_count [dict size $matched]
puts "shift exception: $macro_count macros, $match_count pins matched, $data_count data pins on the macros"

if {$macro_count == 0} {
  item macros 0 "no instance of [join [dict keys $roles] { or }] in $top"
} elseif {$macros ne "" && $macro_count != $macros} {
  item macros 0 "$macro_count macro instances, expected $macros"
} else {
  item macros 1 "$macro_count instances, [join [lmap cell [dict keys $instances] { list [dict get $instances $cell] $cell }] {, }]"
}

# Every matched pin must be a data pin of a macro
set stray 0
foreach key [lsort [dict keys $counts]] {
  lassign [split $key /] cell name
  set role [role $cell $name]
  if {$role eq "data"} continue
  incr stray [dict get $counts $key]
  set what [dict get {"" "pin of a cell that is no macro" enable "macro enable" clock "macro clock" other "macro pin that is no data pin"} $role]
  item matched/$key 0 "[pins [dict get $counts $key]] matched, a $what"
}
if {!$stray} { item matched 1 "$match_count pins, every one an address, data or write-enable input of a macro" }

# Every data pin of every macro must be matched
set unmatched [tcl::mathop::+ 0 {*}[dict values $missing]]
dict for {key count} $missing {
  item unmatched/$key 0 "[pins $count] of [dict get $expected $key] not matched, first [dict get $first_missing $key]"
}
if {!$unmatched} { item complete 1 "$data_count of $data_count data pins matched" }

if {[llength $enables_free]} {
  item enables 0 "[llength $enables_free] of $enables macro enables not held at 0 in shift, first [lindex $enables_free 0]"
} else {
  item enables [expr {$enables > 0}] "$enables of $enables macro enables held at 0 in shift by case analysis"
}

finish
