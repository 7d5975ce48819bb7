# =============================================================================
# floorplan.tcl            Die, rows, macros, pins, taps and scan flops
# =============================================================================

source flow/common.tcl

# -----------------------------------------------------------------------------
# Queries for macro and pin placement
# -----------------------------------------------------------------------------

# Bit indices of the input ports that reach the given macro pins, traced
# backwards through logic and up to the given number of register stages
proc traced_port_bits {inst pin_pattern port_pattern stages_limit} {
  set key [list [$inst getName] $pin_pattern $port_pattern $stages_limit]
  if {[info exists ::traced($key)]} { return $::traced($key) }
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set seen {}
  set bits {}
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] net stages
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match $port_pattern [$bterm getName]] && [regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      set sequential [$master isSequential]
      if {$sequential && $stages >= $stages_limit} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set name [[$input getMTerm] getName]
        if {$sequential && $name ne "D"} continue
        if {[[$input getNet] isSpecial] || $name in {CLK SE SI ENA}} continue
        lappend queue [list [$input getNet] [expr {$stages + $sequential}]]
      }
    }
  }
  set ::traced($key) $bits
  return $bits
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  utl::error FLW 12 "no site $name"
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Instances of a master, by master name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# Macro at a lower-left corner in microns, fixed, with a placement keep-out
# around it; the rows under the keep-out are cut by tapcell
proc place_fixed_macro {inst x y orientation halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Track position nearest to a coordinate, in database units
proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(double($coordinate - $origin) / $step)))}]
  return [expr {$origin + $index * $step}]
}

# One pin on a die edge, at a position along that edge in database units
proc place_edge_pin {name side layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {max(0.2, [$layer getArea] / $width)}]
  set die [[ord::get_db_block] getDieArea]
  set along [ord::dbu_to_microns [snap_to_track $layer_name $position]]
  switch $side {
    south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width $length] }
    north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length] }
    west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list $length $width] }
    east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Pins spread evenly between two positions on an edge (microns), in the given
# order, taking the layers in turn
proc place_edge_pins {names side layers first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0.0}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_edge_pin $name $side $layer [ord::microns_to_dbu [expr {$first + $i * $step}]]
    incr i
  }
}

# Port names of a bus, least significant bit first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

source flow/$design/floorplan.tcl

read_physical_views
read_timing_views $corner
read_verilog $level/synth.v
link_design $design
read_constraints
apply_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Each DFFHQNx1 becomes SDFHx1 of the same threshold voltage and name, with SE
# on scan_en. SI stays on a tie-low net until the chains are stitched. TAP
# flops and the first stage of each synchronizer stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_$::env(SYNTH_FLOP_VT)]
set tie_inst    [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net     [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  if {[clock_source [$inst findITerm CLK]] eq "tck"} continue
  if {[regexp {(^|\.)meta(\[\d+\])?_reg$|\.stages\[0\]_reg$} $name]} continue
  set pins {}
  foreach term {CLK D QN} {
    dict set pins $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {term net} $pins {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

lassign [die_and_core] die core
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------

place_level_macros
check_macros
place_level_pins

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL) \
  -halo_width_x    $::env(MACRO_ROW_HALO_X) \
  -halo_width_y    $::env(MACRO_ROW_HALO_Y)

# -----------------------------------------------------------------------------
# Checks and checkpoint
# -----------------------------------------------------------------------------

check_constrained floorplan
report_stage floorplan
write_facts floorplan
write_checkpoint floorplan
