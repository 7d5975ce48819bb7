# =============================================================================
# pads.tcl                 Bump landing pads on M9 and M8
# =============================================================================

# Under each bump, M9 and M8 carry only the bump's own rail across a square
# pad of BUMP_PAD. The other rail's straps stop one wide-metal spacing short
# of the pad, and the tracks they leave inside it take the bump's rail,
# joined by vias at every crossing, so the bump feeds every strap under it on
# both layers. The other rail's straps run on beyond the gap and keep their
# vias there.

source flow/rce/bump_grid.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set half  [expr {[ord::microns_to_dbu $::env(BUMP_PAD)] / 2}]
set gap   [ord::microns_to_dbu 1.0]
set edge  [ord::microns_to_dbu 1.0]

# Stripes of each net on M7 to M9 and its vias above M7, read once and kept
# up to date as the pads change them: {net layer} -> {box x0 y0 x1 y1} and
# {net bottom} -> {box x y}
set shapes {}
foreach name {VDD VSS} {
  foreach key {M7 M8 M9 V7 V8} { dict set shapes "$name $key" {} }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] eq "NULL"} continue
        set bottom [[[$box getBlockVia] getBottomLayer] getName]
        if {$bottom eq "M7"} { dict lappend shapes "$name V7" [concat $box [$box getViaXY]] }
        if {$bottom eq "M8"} { dict lappend shapes "$name V8" [concat $box [$box getViaXY]] }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M7 M8 M9}} { dict lappend shapes "$name $layer" [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
}

proc add_stripe {name layer rect type} {
  set swire [lindex [[[ord::get_db_block] findNet $name] getSWires] 0]
  set box [odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] {*}$rect $type]
  dict lappend ::shapes "$name $layer" [concat $box $rect]
}

proc add_via {name level via x y} {
  set swire [lindex [[[ord::get_db_block] findNet $name] getSWires] 0]
  set box [odb::dbSBox_create $swire $via $x $y STRIPE]
  dict lappend ::shapes "$name $level" [list $box $x $y]
}

# Takes the shapes whose box is in a list off the kept lists, and destroys them
proc remove_shapes {name key boxes} {
  set kept {}
  foreach entry [dict get $::shapes "$name $key"] {
    if {[lindex $entry 0] in $boxes} { odb::dbSBox_destroy [lindex $entry 0] } else { lappend kept $entry }
  }
  dict set ::shapes "$name $key" $kept
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# The block via of a net between two layers whose cut array fills a
# crossing of the given width and height
proc crossing_via {name level width height} {
  foreach entry [dict get $::shapes "$name $level"] {
    set box [lindex $entry 0]
    if {[$box getDX] == $width && [$box getDY] == $height} { return [$box getBlockVia] }
  }
  return ""
}

set placed {VDD 0 VSS 0}
foreach site [bump_sites] {
  lassign $site x y name
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  lassign $pad pad_x0 pad_y0 pad_x1 pad_y1

  # Straps of the other rail whose track lies in the pad: cut across the
  # pad and its spacing, and the track inside the pad given to this rail
  set cuts {}
  set filled {M8 {} M9 {}}
  foreach layer {M8 M9} {
    set cut_boxes {}
    foreach entry [dict get $shapes "$other $layer"] {
      lassign $entry box x0 y0 x1 y1
      if {$layer eq "M9"} {
        set across [expr {($x0 + $x1) / 2}]
        if {$across < $pad_x0 || $across > $pad_x1 || $y1 <= $pad_y0 - $gap || $y0 >= $pad_y1 + $gap} continue
        set cut [list $x0 [expr {$pad_y0 - $gap}] $x1 [expr {$pad_y1 + $gap}]]
        set pieces {}
        if {$y0 < $pad_y0 - $gap} { lappend pieces [list $x0 $y0 $x1 [expr {$pad_y0 - $gap}]] }
        if {$y1 > $pad_y1 + $gap} { lappend pieces [list $x0 [expr {$pad_y1 + $gap}] $x1 $y1] }
        set fill [list $x0 [expr {max($y0, $pad_y0)}] $x1 [expr {min($y1, $pad_y1)}]]
      } else {
        set across [expr {($y0 + $y1) / 2}]
        if {$across < $pad_y0 || $across > $pad_y1 || $x1 <= $pad_x0 - $gap || $x0 >= $pad_x1 + $gap} continue
        set cut [list [expr {$pad_x0 - $gap}] $y0 [expr {$pad_x1 + $gap}] $y1]
        set pieces {}
        if {$x0 < $pad_x0 - $gap} { lappend pieces [list $x0 $y0 [expr {$pad_x0 - $gap}] $y1] }
        if {$x1 > $pad_x1 + $gap} { lappend pieces [list [expr {$pad_x1 + $gap}] $y0 $x1 $y1] }
        set fill [list [expr {max($x0, $pad_x0)}] $y0 [expr {min($x1, $pad_x1)}] $y1]
      }
      set type [$box getWireShapeType]
      lappend cut_boxes $box
      foreach piece $pieces { add_stripe $other $layer $piece $type }
      lassign $fill fx0 fy0 fx1 fy1
      if {$fx1 > $fx0 && $fy1 > $fy0} {
        add_stripe $name $layer $fill $type
        dict lappend filled $layer $fill
      }
      lappend cuts [list $layer $cut]
    }
    remove_shapes $other $layer $cut_boxes
  }

  # The other rail's vias on the cut stretches go
  foreach via_level {V7 V8} {
    set gone {}
    foreach entry [dict get $shapes "$other $via_level"] {
      lassign $entry box via_x via_y
      foreach item $cuts {
        lassign $item layer cut
        if {$via_level eq "V7" && $layer ne "M8"} continue
        if {[inside $via_x $via_y $cut]} {
          lappend gone $box
          break
        }
      }
    }
    remove_shapes $other $via_level $gone
  }

  # Vias of this rail at every crossing in the pad that involves a filled
  # track: M8 to M9 between the straps, and M7 to M8 under the filled M8
  set via [crossing_via $name V8 [ord::microns_to_dbu 2.0] [ord::microns_to_dbu 2.0]]
  if {$via eq ""} { utl::error FLW 31 "no full M8 to M9 via of $name to repeat in the pads" }
  set m9_all {}
  foreach entry [dict get $shapes "$name M9"] {
    lassign $entry box x0 y0 x1 y1
    if {$x1 < $pad_x0 || $x0 > $pad_x1 || $y1 < $pad_y0 || $y0 > $pad_y1} continue
    lappend m9_all [list $x0 $y0 $x1 $y1 [expr {[lsearch -exact [dict get $filled M9] [list $x0 $y0 $x1 $y1]] >= 0}]]
  }
  set m8_all {}
  foreach entry [dict get $shapes "$name M8"] {
    lassign $entry box x0 y0 x1 y1
    if {$x1 < $pad_x0 || $x0 > $pad_x1 || $y1 < $pad_y0 || $y0 > $pad_y1} continue
    lappend m8_all [list $x0 $y0 $x1 $y1 [expr {[lsearch -exact [dict get $filled M8] [list $x0 $y0 $x1 $y1]] >= 0}]]
  }
  set added 0
  foreach m9 $m9_all {
    lassign $m9 ax0 ay0 ax1 ay1 a_new
    foreach m8 $m8_all {
      lassign $m8 bx0 by0 bx1 by1 b_new
      if {!$a_new && !$b_new} continue
      set cx [expr {($ax0 + $ax1) / 2}]
      set cy [expr {($by0 + $by1) / 2}]
      if {![inside $cx $cy $pad]} continue
      if {$cy < $ay0 + $edge || $cy > $ay1 - $edge || $cx < $bx0 + $edge || $cx > $bx1 - $edge} continue
      add_via $name V8 $via $cx $cy
      incr added
    }
  }
  foreach fill [dict get $filled M8] {
    lassign $fill fx0 fy0 fx1 fy1
    set cy [expr {($fy0 + $fy1) / 2}]
    foreach entry [dict get $shapes "$name M7"] {
      lassign $entry box x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      if {$cx < $fx0 + ($x1 - $x0) / 2 || $cx > $fx1 - ($x1 - $x0) / 2 || $cy < $y0 + $edge || $cy > $y1 - $edge} continue
      set m7_via [crossing_via $name V7 [expr {$x1 - $x0}] [expr {$fy1 - $fy0}]]
      if {$m7_via eq ""} continue
      add_via $name V7 $m7_via $cx $cy
      incr added
    }
  }
  dict incr placed $name
  puts [format "pad %s at (%.1f, %.1f): %d straps of the other rail cut, %d tracks filled, %d vias" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cuts] \
    [expr {[llength [dict get $filled M8]] + [llength [dict get $filled M9]]}] $added]
}

# Pieces of the other rail left without a via go, so that no strap floats
foreach name {VDD VSS} {
  set via_points {M8 {} M9 {}}
  foreach entry [dict get $shapes "$name V7"] { dict lappend via_points M8 [lrange $entry 1 2] }
  foreach entry [dict get $shapes "$name V8"] {
    dict lappend via_points M8 [lrange $entry 1 2]
    dict lappend via_points M9 [lrange $entry 1 2]
  }
  set removed 0
  foreach layer {M8 M9} {
    set gone {}
    foreach entry [dict get $shapes "$name $layer"] {
      lassign $entry box x0 y0 x1 y1
      set held 0
      foreach point [dict get $via_points $layer] {
        if {[inside {*}$point [list $x0 $y0 $x1 $y1]]} { set held 1; break }
      }
      if {!$held} { lappend gone $box }
    }
    remove_shapes $name $layer $gone
    incr removed [llength $gone]
  }
  puts "$name: $removed strap pieces without a via removed"
}

# Supply pins follow the M9 straps
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  foreach entry [dict get $shapes "$name M9"] {
    lassign $entry box x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M9] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
}
puts "pads: [dict get $placed VDD] VDD and [dict get $placed VSS] VSS"
