# =============================================================================
# image.tcl                Layout picture of a stage
# =============================================================================

source flow/common.tcl
read_physical_views
read_db $level/$::env(STAGE).odb

# Cells and macros without the supply grid, which would cover them
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports/$::env(STAGE).png
