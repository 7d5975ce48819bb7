# =============================================================================
# rce.mk                   Flow settings of the top level
# =============================================================================

# Synthesis
rce.SYNTH_BLACKBOXES   := rce_slice
rce.SYNTH_FLOP_VT      := L
rce.SYNTH_KEEP_MODULES := rce_stage_sram rce_sram_1rw_64x256

# Floorplan
rce.CORE_MARGIN        := 1.08
rce.SLICE_CHANNEL      := 5.0
rce.SLICE_SOUTH_MARGIN := 4.32
rce.SLICE_SIDE_MARGIN  := 5.0
rce.STRIP_HEIGHT       := 55.0
rce.MACRO_HALO         := 1.0
rce.MACRO_GAP          := 12.0
rce.NOC_REGISTER_DEPTH := 6.0
rce.QUEUE_WEST_GAP     := 12.0
rce.MACRO_ROW_HALO_X   := 1.0
rce.MACRO_ROW_HALO_Y   := 1.0
rce.PIN_CORNER_KEEPOUT := 2.0

# Power grid
rce.BUMP_PITCH         := 50.0
rce.BUMP_PAD           := 16.0

# Placement
rce.SETUP_MARGIN_PS    := 40
rce.HOLD_MARGIN_PS     := 10
rce.PLACE_DENSITY      := 0.60

# Clock tree
rce.GATE_SKEW_PS           := 25
rce.SLICE_CLOCK_DEPTH      := 2
rce.SRAM_CLOCK_LEAD_PS     := 30
rce.SRAM_CLOCK_MAX_LEAD_PS := 80

# Routing
rce.MIN_ROUTING_LAYER  := M2
rce.MIN_CLOCK_LAYER    := M4
rce.MAX_ROUTING_LAYER  := M7
rce.GR_FULL_REROUTE    := 1
rce.POST_ROUTE_FULL_REROUTE := 0
