# =============================================================================
# bumps.tcl                Bump feed points of the top for static IR
# =============================================================================

# Bumps stand on a 50 um grid over the die, VDD and VSS alternating as on a
# checkerboard. Each bump feeds every M9 strap of its net under its pad, so
# it is written as one source point on each such strap, at the pad centre.

source flow/common.tcl
read_checkpoint pdn

set block [ord::get_db_block]
set die   [$block getDieArea]
set pitch [ord::microns_to_dbu 50.0]
set pad   [ord::microns_to_dbu 16.0]

# The grid is centred on the die
set columns [expr {int(ceil(double([$die dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$die dy]) / $pitch))}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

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
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set half [expr {$pad / 2}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap lx ly ux uy
      if {$ux < $x - $half || $lx > $x + $half || $uy < $y - $half || $ly > $y + $half} continue
      # The point lies on the strap's centre line, as near the pad centre as the strap allows
      set px [expr {($ux - $lx) < ($uy - $ly) ? ($lx + $ux) / 2 : max($lx, min($ux, $x))}]
      set py [expr {($ux - $lx) < ($uy - $ly) ? max($ly, min($uy, $y)) : ($ly + $uy) / 2}]
      dict lappend points $net [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
      incr found
    }
    if {!$found} { utl::error FLW 30 "no $net strap under the bump at column $column, row $row" }
    dict incr bumps $net
  }
}

set file [open signoff/rce_bumps.toml w]
puts $file "# ============================================================================="
puts $file "# rce_bumps.toml           Bump feed points of the top, generated"
puts $file "# ============================================================================="
puts $file ""
puts $file "# Written by flow/bumps.tcl (make bumps) from the top's power grid; do not edit."
puts $file "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, a point on each M9 strap under a 16 um pad."
puts $file ""
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach point [dict get $points $net] { puts $file "  $point," }
  puts $file "\]"
}
close $file
puts "bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] points"
