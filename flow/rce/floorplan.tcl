# =============================================================================
# floorplan.tcl            Top outline, slices, staging row and pins
# =============================================================================

# Four slices in a row along the south edge with plain channels between them,
# and a strip across the north for the top's own logic and macros
proc die_and_core {} {
  set slice  [[ord::get_db] findMaster rce_slice]
  set site   [find_site $::env(PLACE_SITE)]
  set column [$site getWidth]
  set row    [$site getHeight]
  set width  [expr {4 * [$slice getWidth] + [ord::microns_to_dbu [expr {3 * $::env(SLICE_CHANNEL) + 2 * $::env(SLICE_SIDE_MARGIN)}]]}]
  set height [expr {[$slice getHeight] + [ord::microns_to_dbu [expr {$::env(SLICE_SOUTH_MARGIN) + $::env(STRIP_HEIGHT)}]]}]
  set width  [expr {int(ceil(double($width) / $column)) * $column}]
  set height [expr {int(ceil(double($height) / $row)) * $row}]
  set margin_x [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN)] / double($column)) * $column}]
  set margin_y [expr {round([ord::microns_to_dbu $::env(CORE_MARGIN)] / double($row)) * $row}]
  set die  [list 0 0 [expr {($width + 2 * $margin_x) / 1e3}] [expr {($height + 2 * $margin_y) / 1e3}]]
  set core [list [expr {$margin_x / 1e3}] [expr {$margin_y / 1e3}] \
    [expr {($margin_x + $width) / 1e3}] [expr {($margin_y + $height) / 1e3}]]
  return [list $die $core]
}

# Index in an instance name such as u_slice2
proc name_index {inst} {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  return $index
}

proc place_level_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_left   [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top    [ord::dbu_to_microns [$core yMax]]
  set middle      [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set halo        $::env(MACRO_HALO)

  # Slices in row order from the west
  set slices [lsort -command {apply {{a b} {expr {[name_index $a] - [name_index $b]}}}} [instances_of rce_slice]]
  if {[llength $slices] != 4} { utl::error FLW 20 "expected four slices, found [llength $slices]" }
  set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
  set i 0
  foreach slice $slices {
    set x [expr {$core_left + $::env(SLICE_SIDE_MARGIN) + $i * ($slice_width + $::env(SLICE_CHANNEL))}]
    place_fixed_macro $slice $x [expr {$core_bottom + $::env(SLICE_SOUTH_MARGIN)}] R0 $halo
    incr i
  }

  # Staging macros in a row under the NoC pins, centred over slices 1 and 2,
  # in the order of the NoC data bits that each one stores
  set staging {}
  foreach inst [instances_of fakeregfile_128x64] {
    if {![string match u_stage* [$inst getName]]} continue
    set bits [traced_port_bits $inst wdata_in* noc_data* 2]
    if {![llength $bits]} { utl::error FLW 21 "no NoC data reaches [$inst getName]" }
    lappend staging [list [median $bits] $inst]
  }
  if {[llength $staging] != 8} { utl::error FLW 22 "expected eight staging macros, found [llength $staging]" }
  set staging [lsort -integer -index 0 $staging]
  set master [[lindex $staging 0 1] getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pitch  [expr {$width + $::env(MACRO_GAP)}]
  set first  [expr {$middle - (8 * $pitch - $::env(MACRO_GAP)) / 2.0}]
  set y      [expr {$core_top - $::env(NOC_REGISTER_DEPTH) - $height}]
  set ::staging_columns {}
  set i 0
  foreach entry $staging {
    set x [expr {$first + $i * $pitch}]
    place_fixed_macro [lindex $entry 1] $x $y R0 $halo
    lappend ::staging_columns [list $x [expr {$x + $width}] [lindex $entry 1]]
    incr i
  }

  # Descriptor queue at the west end of the strip, pins facing east towards
  # the address generator, beside the register port and the TAP
  set queue [instances_of fakeram7_64x256]
  if {[llength $queue] != 1} { utl::error FLW 23 "expected one descriptor queue macro, found [llength $queue]" }
  set queue_height [ord::dbu_to_microns [[[lindex $queue 0] getMaster] getHeight]]
  place_fixed_macro [lindex $queue 0] [expr {$core_left + $::env(QUEUE_WEST_GAP)}] \
    [expr {$core_top - $::env(NOC_REGISTER_DEPTH) - $queue_height}] MY $halo

  # Rows in the slice channels are narrower than the M5 strap pitch, so their
  # rails could miss every strap. They are removed, and the channels carry
  # only wires. The gaps between staging macros (MACRO_GAP) are wide enough to
  # keep their rows: each macro's 210 signal pins stand on its west edge, and the gap
  # there takes their wires north and south and the hold buffers of their
  # inputs. With 5 um gaps and no rows, the global route needed 51 extra
  # iterations and detoured the read data nets (run 012).
  cut_rows -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y) -row_min_width 6.0
}

proc place_level_pins {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]

  # NoC data above the staging macro that stores it; the handshake and the
  # core clock in the gap at the centre of the row
  set spread [expr {$::env(MACRO_GAP) / 4.0}]
  foreach column $::staging_columns {
    lassign $column left right inst
    set names {}
    foreach bit [lsort -integer [lsort -unique [traced_port_bits $inst wdata_in* noc_data* 2]]] {
      lappend names "noc_data\[$bit\]"
    }
    place_edge_pins $names north {M5 M3} [expr {$left - $spread}] [expr {$right + $spread}]
  }
  set centre_left  [expr {[lindex $::staging_columns 3 1] + 2 * $spread}]
  set centre_right [expr {[lindex $::staging_columns 4 0] - 2 * $spread}]
  place_edge_pins {noc_valid noc_last clk_core noc_ready} north {M5} $centre_left $centre_right

  # Each L2 pin straight below the slice pin that it feeds or that drives it
  foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]]} continue
    set found 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set box [$iterm getBBox]
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      place_edge_pin [$bterm getName] south $layer [expr {([$box xMin] + [$box xMax]) / 2}]
      set found 1
    }
    if {!$found} { utl::error FLW 24 "[$bterm getName] reaches no slice pin" }
  }

  # Register port, TAP, clocks and resets on the west edge of the strip
  set strip_bottom [expr {[ord::dbu_to_microns [$die yMax]] - $::env(STRIP_HEIGHT)}]
  set strip_top    [expr {[ord::dbu_to_microns [$die yMax]] - $::env(PIN_CORNER_KEEPOUT)}]
  set west [concat clk_reg rst_reg_n reg_req reg_we [bus_bits reg_addr 4] [bus_bits reg_wdata 32] \
    reg_ack [bus_bits reg_rdata 32] rst_core_n tck trst_n tms tdi tdo]
  place_edge_pins $west west {M4 M6} $strip_bottom $strip_top

  # Scan at the height of the slices' own scan pins
  set slice [lindex [instances_of rce_slice] 0]
  set box [[$slice findITerm "scan_in\[0\]"] getBBox]
  set scan_y [ord::dbu_to_microns [$box yMin]]
  set scan [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
  place_edge_pins $scan west {M4} [expr {$scan_y - 6}] [expr {$scan_y + 6}]
}
