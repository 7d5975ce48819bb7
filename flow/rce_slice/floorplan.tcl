# =============================================================================
# floorplan.tcl            Partition outline, line buffer and pins
# =============================================================================

# Core of the size fixed at RTL freeze, in whole sites and rows
proc die_and_core {} {
  set site   [find_site $::env(PLACE_SITE)]
  set column [$site getWidth]
  set row    [$site getHeight]
  set width  [expr {round([ord::microns_to_dbu $::env(CORE_WIDTH)] / double($column)) * $column}]
  set height [expr {round([ord::microns_to_dbu $::env(CORE_HEIGHT)] / double($row)) * $row}]
  set margin_x [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN)] / double($column)) * $column}]
  set margin_y [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN)] / double($row)) * $row}]
  puts [format "core %.3f x %.3f um" [expr {$width / 1e3}] [expr {$height / 1e3}]]
  set die  [list 0 0 [expr {($width + 2 * $margin_x) / 1e3}] [expr {($height + 2 * $margin_y) / 1e3}]]
  set core [list [expr {$margin_x / 1e3}] [expr {$margin_y / 1e3}] \
    [expr {($margin_x + $width) / 1e3}] [expr {($margin_y + $height) / 1e3}]]
  return [list $die $core]
}

# Line buffer: the two macros that hold data bits 127:0 stand in a column
# against the west edge, mirrored so that their pins face east, and the two
# for bits 255:128 against the east edge, at mid-height
proc place_level_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west {}
  set east {}
  foreach inst [instances_of fakeregfile_128x64] {
    set bits [traced_port_bits $inst wdata_in* lnk_data* 3]
    if {![llength $bits]} { utl::error FLW 10 "no link data reaches [$inst getName]" }
    set middle [median $bits]
    if {$middle < 128} { lappend west [list $middle $inst] } else { lappend east [list $middle $inst] }
  }
  if {[llength $west] != 2 || [llength $east] != 2} {
    utl::error FLW 11 "expected two line buffer macros for each data half, found [llength $west] and [llength $east]"
  }

  set gap $::env(MACRO_GAP)
  set halo $::env(MACRO_HALO)
  set height [ord::dbu_to_microns [[[lindex $west 0 1] getMaster] getHeight]]
  set width  [ord::dbu_to_microns [[[lindex $west 0 1] getMaster] getWidth]]
  set bottom [expr {[ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]] - $height - $gap / 2.0}]
  set x_west [ord::dbu_to_microns [$core xMin]]
  set x_east [expr {[ord::dbu_to_microns [$core xMax]] - $width}]
  set i 0
  foreach entry [lsort -integer -index 0 $west] {
    place_fixed_macro [lindex $entry 1] $x_west [expr {$bottom + $i * ($height + $gap)}] MY $halo
    incr i
  }
  set i 0
  foreach entry [lsort -integer -index 0 $east] {
    place_fixed_macro [lindex $entry 1] $x_east [expr {$bottom + $i * ($height + $gap)}] R0 $halo
    incr i
  }
}

# L2 port on the south edge and link on the north edge, each with data bits
# 127:0 in the west half and 255:128 in the east half, the control signals
# between them; scan in on the west edge and scan out on the east edge
proc place_level_pins {} {
  set die [[ord::get_db_block] getDieArea]
  set first [expr {[ord::dbu_to_microns [$die xMin]] + $::env(PIN_CORNER_KEEPOUT)}]
  set last  [expr {[ord::dbu_to_microns [$die xMax]] - $::env(PIN_CORNER_KEEPOUT)}]

  set south {}
  foreach bit [bus_bits l2_fill_data 256] wb [bus_bits l2_wb_data 256] {
    lappend south $bit $wb
  }
  set control [concat l2_rd_valid l2_rd_ready [bus_bits l2_rd_addr 43] [bus_bits l2_rd_tag 6] \
    l2_fill_valid l2_fill_ready [bus_bits l2_fill_tag 6] l2_wb_valid l2_wb_ready [bus_bits l2_wb_addr 43]]
  set south [concat [lrange $south 0 255] $control [lrange $south 256 end]]
  place_edge_pins $south south {M5 M3} $first $last

  set control [concat lnk_valid [bus_bits lnk_addr 43] lnk_op lnk_fmt [bus_bits lnk_tag 3] \
    lnk_credit lnk_retire [bus_bits lnk_retire_tag 3] rst_core clk_core test_mode scan_en \
    bist_mode bist_start bist_done [bus_bits bist_fail 4]]
  set data [bus_bits lnk_data 256]
  set north [concat [lrange $data 0 127] $control [lrange $data 128 end]]
  place_edge_pins $north north {M5 M3} $first $last

  set bottom [expr {[ord::dbu_to_microns [$die yMin]] + $::env(PIN_CORNER_KEEPOUT)}]
  set top    [expr {[ord::dbu_to_microns [$die yMax]] - $::env(PIN_CORNER_KEEPOUT)}]
  set middle [expr {($bottom + $top) / 2.0}]
  place_edge_pins [bus_bits scan_in 8] west {M4} [expr {$middle - 4}] [expr {$middle + 4}]
  place_edge_pins [bus_bits scan_out 8] east {M4} [expr {$middle - 4}] [expr {$middle + 4}]
}
