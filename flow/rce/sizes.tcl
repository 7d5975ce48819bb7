# =============================================================================
# sizes.tcl                Next drive strength of a standard cell
# =============================================================================

# The next stronger master of the same family and threshold, or an empty
# string
proc stronger_master {name} {
  if {![regexp {^(.+)x(\d*)(p\d+)?(f?)(_ASAP7_75t_.)$} $name -> family whole fraction strong suffix]} {
    return ""
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^(.+)x(\d*)(p\d+)?(f?)(_ASAP7_75t_.)$} $other -> other_family other_whole other_fraction other_strong other_suffix]} continue
      if {$other_family ne $family || $other_suffix ne $suffix} continue
      set other_drive [expr {($other_whole eq "" ? 0 : $other_whole) + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
      if {$other_drive > $drive && $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Signal slew at SS
# -----------------------------------------------------------------------------

# Sign-off's slew limit is 0.32 ns. Each signal net with a pin over the
# threshold at SS gets its driver one size up in the same family and
# threshold. A driver at its largest size instead gets a BUFx4f of its own
# threshold beside it, which takes over the loads more than 20 um away, so
# that the long wire hangs on the buffer. Each fix is returned as
#   resize INST MASTER SLEW NET
#   buffer PINS MASTER X Y SLEW NET
# with X and Y in microns, for the stage to apply.
proc slew_fixes {threshold} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 20.0]
  set fixes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
      }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || $worst <= $threshold} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
      lappend fixes [list resize [$inst getName] $stronger $worst [$net getName]]
      continue
    }

    lassign [$driver getAvgXY] found x y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $reach} continue
      lappend far "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
    }
    if {![llength $far] || ![regexp {(_ASAP7_75t_.+)$} $master -> suffix]} {
      puts "slew: [$inst getName] ($master) has no stronger size and no far load, [format %.1f $worst] ps on [$net getName]"
      continue
    }
    lappend fixes [list buffer $far BUFx4f$suffix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $worst [$net getName]]
  }
  return $fixes
}
