# =============================================================================
# rce.toml                 Sign-off configuration of the top level
# =============================================================================

include  = ["signoff/rce.limits.toml", "signoff/rce_bumps.toml"]
design   = "designs/rce.json"
patience = 4

# The partition's views; views_placed, from the placed partition, lets the
# early check run before the partition is routed
[vars]
slice_views = "views"

[files]
synth = "build/rce/synth.v"
odb   = "build/rce/final.odb"
gds   = "build/rce/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rce_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rce_bist.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/rce_tap.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The specification's budgets hold in the test modes too
[[timing.port]]
name      = ["noc_*"]
modes     = ["shift", "capture", "bist", "tap"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["l2_*"]
modes     = ["shift", "capture", "bist", "tap"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift", "capture", "bist", "tap"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "rce_slice"
lef  = "build/rce_slice/$slice_views/rce_slice.lef"
gds  = "build/rce_slice/final.gds"
lib  = { slow = "build/rce_slice/$slice_views/rce_slice_SS.lib", typical = "build/rce_slice/$slice_views/rce_slice_TT.lib", fast = "build/rce_slice/$slice_views/rce_slice_FF.lib" }

# -----------------------------------------------------------------------------
# Test insertion
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low"
