# =============================================================================
# rce_slice.mk             Flow settings of the partition
# =============================================================================

# Synthesis
rce_slice.SYNTH_BLACKBOXES   :=
rce_slice.SYNTH_FLOP_VT      := L
rce_slice.SYNTH_KEEP_MODULES := rce_alu_lane rce_operand_select rce_sram_1r1w_128x64

# Floorplan
rce_slice.CORE_WIDTH         := 87.858
rce_slice.CORE_HEIGHT        := 175.770
rce_slice.CORE_MARGIN        := 0.54
rce_slice.MACRO_HALO         := 1.0
rce_slice.MACRO_GAP          := 2.16
rce_slice.MACRO_ROW_HALO_X   := 1.0
rce_slice.MACRO_ROW_HALO_Y   := 1.0
rce_slice.PIN_CORNER_KEEPOUT := 1.0

# Placement
rce_slice.SETUP_MARGIN_PS    := 40
rce_slice.HOLD_MARGIN_PS     := 10
rce_slice.PLACE_DENSITY      := 0.66

# Clock tree
rce_slice.GATE_SKEW_PS           := 0
rce_slice.SRAM_CLOCK_LEAD_PS     := 10
rce_slice.SRAM_CLOCK_MAX_LEAD_PS := 20

# Routing
rce_slice.MIN_ROUTING_LAYER  := M2
rce_slice.MIN_CLOCK_LAYER    := M4
rce_slice.MAX_ROUTING_LAYER  := M6
rce_slice.GR_FULL_REROUTE    := 0
