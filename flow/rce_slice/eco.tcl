# =============================================================================
# eco.tcl                  Fixes of the slice by rule
# =============================================================================

# Each fix is found by a query on the post-route database, so that it
# follows a new synthesis. The incremental route starts before the first
# fix, so that it routes the nets of the cells that the fixes add. It takes
# the fill out, so it starts only when a fix is due.
source flow/rce/droute.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan enable at the clock gates (electrical)
# -----------------------------------------------------------------------------

# The scan enable reaches the clock gates through the repair buffers of a
# net that the flow leaves free, and a branch that serves many gates far
# apart can come close to the 320 ps slew limit of the gate's SE pin at SS.
# The gates of one net whose SE slew exceeds 280 ps take a BUFx4f of their
# own, placed at the mean position of their pins.
set se_limit_ps 280.0
set slow_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/SE]
  set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
  if {$slew <= $se_limit_ps} continue
  set net [[$inst findITerm SE] getNet]
  dict lappend slow_gates [$net getName] [list [$inst getName] $slew]
}

if {[dict size $slow_gates]} { begin_fixes }
dict for {net gates} $slow_gates {
  set pins {}
  set x 0.0
  set y 0.0
  foreach gate $gates {
    lassign $gate name slew
    lappend pins $name/SE
    set location [[[$block findInst $name] findITerm SE] getAvgXY]
    set x [expr {$x + [ord::dbu_to_microns [lindex $location 1]]}]
    set y [expr {$y + [ord::dbu_to_microns [lindex $location 2]]}]
    puts [format "eco: %s/SE slew %.1f ps on %s" $name $slew $net]
  }
  set count [llength $pins]
  buffer_loads $pins BUFx4f_ASAP7_75t_R [expr {$x / $count}] [expr {$y / $count}]
}
