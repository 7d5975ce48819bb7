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
