# =============================================================================
# image.tcl                Layout picture of an ECO's patch cells
# =============================================================================

source flow/common.tcl
read_physical_views
read_db $level/final.odb

# Only the patch cells and the macros are kept, in memory, since the
# picture cannot show a highlight without the interactive viewer
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(ECO_CELLS) [$inst getName]]} {
    incr count
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "eco image: $count patch cells"

save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $reports/eco.png
