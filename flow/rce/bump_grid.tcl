# =============================================================================
# bump_grid.tcl            Bump sites of the top
# =============================================================================

# Bumps stand on a BUMP_PITCH grid centred on the die, VDD and VSS
# alternating as on a checkerboard. Each site is {x y net} in database units.
proc bump_sites {} {
  set die   [[ord::get_db_block] getDieArea]
  set pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
  set columns [expr {int(ceil(double([$die dx]) / $pitch))}]
  set rows    [expr {int(ceil(double([$die dy]) / $pitch))}]
  set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
  set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend sites [list [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}] $net]
    }
  }
  return $sites
}
