# =============================================================================
# rce_slice.limits.toml      Partition limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000                    # twice the estimate of 24,000 cells

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Scan shift runs the core clock at 100 MHz.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "capture", "bist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

# -----------------------------------------------------------------------------
# Power grid and routing
# -----------------------------------------------------------------------------

# The partition's share of the 2.4% drop at the workload's own power.
[limits]
ir_drop_pct = 0.6

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Outline at RTL freeze: the partition's area at 56% utilization as a 2:1
# rectangle (88.9 x 176.9 um), with half a percent for rounding to rows.
[[goal]]
figure = "die_area_um2"
max    = 15800
