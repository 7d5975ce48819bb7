# =============================================================================
# eco.tcl                  Fixes of the top by rule
# =============================================================================

# Each fix is found by a query on the post-route database, not by instance
# name, so that it follows a new synthesis. Each rule names the sign-off
# item that it answers.

# The incremental route starts before the fixes, so that it routes the nets
# of the cells that they add
begin_fixes
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan outputs in the strip
# -----------------------------------------------------------------------------

# The scan outputs stand on the west edge beside slice 0, where no rows are,
# and the chains end on registers in the strip. The legalizer may put a
# chain's output buffer and its last repeaters in the rows under slice 0,
# up to 180 um south of the pin, which broke output setup at SS by up to
# 100 ps and signal slew (run 014). Every buffer between a chain's last
# register and its pin that lies below the strip moves to the strip's
# south-west corner, in the order of the chain.
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_slice"} continue
  set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set path [linsert $path 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set x 2.0
  foreach inst $path {
    set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    if {$y >= $strip_bottom} continue
    move [$inst getName] $x [expr {$strip_bottom + 4.0 + 0.54 * $chain}]
    set x [expr {$x + 3.0}]
  }
}

# -----------------------------------------------------------------------------
# Port register clocks against the flat mean (make check-port-clock, 30 ps)
# -----------------------------------------------------------------------------

# The trunks to slices 0 and 3 run about 95 um further than those to slices
# 1 and 2, so the L2 port registers of slices 1 and 2 came about 40 ps before
# those of slices 0 and 3 at SS, and 41 ps before the flat mean (run 021). A
# slice whose clock pin is reached more than 8 ps before the latest one's
# gets one BUFx12f in front of its pin buffer for every 13 ps of the
# difference, which is what one such buffer delayed in run 015.
set slice_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_slice"} continue
  dict set slice_arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $slice_arrivals]]
dict for {slice arrival} $slice_arrivals {
  set count [expr {int(($latest - $arrival + 5.0) / 13.0)}]
  puts "eco: $slice clock at [format %.1f $arrival] ps, [format %.1f [expr {$latest - $arrival}]] ps before the latest, $count buffers"
  for {set i 0} {$i < $count} {incr i} {
    buffer_load clkbuf_$slice/A BUFx12f_ASAP7_75t_L
  }
}

# The NoC register input_last_reg hangs at the end of a register leaf and
# came 58 ps after the other NoC port registers at SS (run 021). It takes
# its clock from the net above its leaf. The column gates stay where they
# are, since their registers launch the staging macros' write data, whose
# hold at FF then broke by up to 25 ps on whole columns in a trial.
clock_from_parent u_stage.input_last_reg

# -----------------------------------------------------------------------------
# Hold at FF
# -----------------------------------------------------------------------------

# The reroute after the post-route repair moves hold slack by up to 32 ps
# (run 014), and the project's flat timing reads some paths worse than this
# stage, which times the slices by their views. Flat, paths launched in a
# slice came out up to 12 ps worse at FF, and paths from the input ports up
# to 5 ps, since the port delays count from the mean clock arrival of the
# port registers, slices included (run 021). Each endpoint below its margin
# at FF in the flow's constraints (3 ps, 8 ps from an input port, 15 ps from
# a slice) gets one BUFx2 in front of it, two if it lies 8 ps or more below
# and three at 15 ps or more, where its setup slack at SS leaves 60 ps for
# them.
set hold_buffers 0
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 15] {
  set end_cell [[[$end pin] instance] cell]
  if {$end_cell eq "NULL" || [$end_cell name] eq "rce"} continue
  set pin "[string map {[ \\[ ] \\]} [get_full_name [[$end pin] instance]]]/[get_property [$end pin] lib_pin_name]"
  set start_cell [[[[[$end path] start_path] pin] instance] cell]
  set margin 3.0
  if {[$start_cell name] eq "rce"} {
    set margin 8.0
  } elseif {[$start_cell name] eq "rce_slice"} {
    set margin 15.0
  }
  lappend hold_ends $pin [expr {[$end slack] * 1e12}] $margin
}
foreach {pin slack margin} $hold_ends {
  if {$slack >= $margin} continue
  set setup [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $setup] || $setup < 60.0} {
    puts "eco: hold at $pin ([format %.1f $slack] ps) left, setup slack [format %.1f $setup] ps"
    continue
  }
  set deficit [expr {$margin - $slack}]
  set count [expr {$deficit >= 15.0 ? 3 : $deficit >= 8.0 ? 2 : 1}]
  puts "eco: hold at $pin [format %.1f $slack] ps against $margin ps, $count buffers"
  for {set i 0} {$i < $count} {incr i} {
    buffer_load $pin BUFx2_ASAP7_75t_R
    incr hold_buffers
  }
}
puts "eco: $hold_buffers hold buffers"

# -----------------------------------------------------------------------------
# Signal slew at SS
# -----------------------------------------------------------------------------

# Sign-off's slew limit is 0.32 ns. The link data to slice 0, 165 um from
# the strip's middle, and a few long nets in the strip reached 0.34 ns after
# the post-route reroute (run 021), behind single-strength drivers, registers
# among them. Every signal net with a pin over 0.29 ns at SS gets its driver
# one size up in the same family and threshold.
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

set slew_fixes 0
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
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || $worst <= 290.0} continue
  set master [[$driver getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    puts "eco: [$driver getName] ($master) has no stronger size, [format %.1f $worst] ps on [$net getName]"
    continue
  }
  puts "eco: [$driver getName] $master to $stronger, [format %.1f $worst] ps on [$net getName]"
  resize [$driver getName] $stronger
  incr slew_fixes
}
puts "eco: $slew_fixes drivers strengthened for slew"
