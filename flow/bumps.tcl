# =============================================================================
# bumps.tcl                Bump feed points of the top for static IR
# =============================================================================

# A bump contacts every M9 strap of its rail under its pad over the pad's
# whole length, so it is written as source points along each such strap,
# 2 um apart.

source flow/common.tcl
source flow/rce/bump_grid.tcl
read_checkpoint pdn

set block [ord::get_db_block]
set half  [expr {[ord::microns_to_dbu $::env(BUMP_PAD)] / 2}]
set step  [ord::microns_to_dbu 2.0]

# M9 straps of each supply net, as boxes
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach site [bump_sites] {
  lassign $site x y net
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap lx ly ux uy
    if {$ux < $x - $half || $lx > $x + $half || $uy < $y - $half || $ly > $y + $half} continue
    # Points on the strap's centre line, across the part of it under the pad
    set centre [expr {($lx + $ux) / 2}]
    if {$centre < $x - $half || $centre > $x + $half} continue
    set from [expr {max($ly, $y - $half)}]
    set to   [expr {min($uy, $y + $half)}]
    for {set py [expr {$from + $step / 2}]} {$py < $to} {incr py $step} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $centre] [ord::dbu_to_microns $py]]
      incr found
    }
  }
  if {!$found} { utl::error FLW 30 "no $net strap under the bump at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }
  dict incr bumps $net
}

set file [open signoff/rce_bumps.toml w]
puts $file "# ============================================================================="
puts $file "# rce_bumps.toml           Bump feed points of the top, generated"
puts $file "# ============================================================================="
puts $file ""
puts $file "# Written by flow/bumps.tcl (make bumps) from the top's power grid; do not edit."
puts $file "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, points 2 um apart on each M9 strap"
puts $file "# under a $::env(BUMP_PAD) um pad."
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point [dict get $points $net] { puts $file "  $point," }
  puts $file "\]"
}
close $file
puts "bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] points"
