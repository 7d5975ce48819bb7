# =============================================================================
# rce.limits.toml            Top-level limits from the specification
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 32000                    # twice the estimate of 16,000 own cells

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The TAP clock runs at 50 MHz in every mode.
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "capture", "bist", "tap"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.033]

# Scan shift runs every other clock at 100 MHz.
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "capture", "bist", "tap"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func", "capture", "bist", "tap"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["noc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "capture", "bist", "tap"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# -----------------------------------------------------------------------------
# Power grid and routing
# -----------------------------------------------------------------------------

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload's own
# power. The top holds 1.8% from the bumps to the partition pins, and each
# partition 0.6% below its pins.
[limits]
ir_drop_pct = 1.8

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 5.0 }

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# One 128-byte line every two core cycles, the NoC rate.
[[goal]]
figure = "bench_lines_per_kcycle"
min    = 500

# Outline at RTL freeze: four partitions with 5 um channels and the north
# strip (382.9 x 238.4 um), with half a percent for rounding to rows.
[[goal]]
figure = "die_area_um2"
max    = 91800
