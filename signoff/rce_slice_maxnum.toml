# =============================================================================
# rce_slice_maxnum.toml    Sign-off configuration of the partition, ECO maxnum
# =============================================================================

# ECO maxnum on the released partition: the design is the patched copy of
# the RTL in build/maxnum/src (make maxnum-source), the layout that of
# make maxnum-slice-eco
include = "signoff/rce_slice.limits.toml"
design  = "designs/rce_slice_maxnum.json"

[files]
synth = "build/maxnum/rce_slice/synth.v"
odb   = "build/maxnum/rce_slice/final.odb"
gds   = "build/maxnum/rce_slice/final.gds"

# The patch changes only the ALU lanes' second stage; the partition's
# boundary and clock tree stay as released
[frozen]
start  = "build/rce_slice/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "functional ECO on the released partition; the top's abstract and clock arrivals must not change"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rce_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rce_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rce_slice_bist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Link and test ports are registered at the top, so the slice keeps 60% of
# the period for its own side (the plan's budget split of the link).
[[timing.port]]
name       = ["lnk_*", "rst_core", "test_mode", "scan_en", "bist_*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The chain leaves through a lockup latch that opens on the falling edge
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# The top feeds the L2 ports through, so the slice sees the 445 ps outside
# budget plus the top's port buffer and wire.
[[timing.port]]
name      = ["l2_*"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name   = ["clk_core"]
driver = "BUFx2_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Test insertion
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[retimed]]
registers = ["g_lane[*].u_select.buffer_select", "u_l2port.l2_rd_addr[0]", "u_l2port.l2_rd_addr[1]"]
reason    = "synthesis registers each lane's 3-bit result buffer index and decodes it after the flops, and keeps one copy of the sector bits that l2_rd_tag[1:0] also holds"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice takes its reset as a registered copy from the top, which bypasses the reset synchronizer in test mode, so no slice logic reads test_mode"

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------

# Bounds from the patch of eco/cone_patch.py (853 cells added, about 700
# removed, 1,700 nets routed again) with room for the named fixes
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 800

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "cells_moved"
max    = 50

[[goal]]
figure = "nets_rerouted"
max    = 4000
