# =============================================================================
# rce_maxnum.toml          Sign-off configuration of the top level, ECO maxnum
# =============================================================================

# ECO maxnum at the top: the top's own layout is the released one, and only
# the partition's views and layout are those of the ECO
include  = ["signoff/rce.limits.toml", "signoff/rce_bumps.toml"]
design   = "designs/rce_maxnum.json"
patience = 4

# The partition's views; views_placed, from the placed partition, lets the
# early check run before the partition is routed
[vars]
slice_views = "views"

[files]
synth = "build/rce/synth.v"
odb   = "build/maxnum/rce/final.odb"
gds   = "build/maxnum/rce/final.gds"

# The start is the released top's DEF, since sign-off refuses a start
# database that equals the final one, which the ECO top's is by design
[frozen]
start  = "build/rce/final.def"
keep   = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the ECO changes only the partition master; the top's netlist, placement and wiring are the released ones"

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
lef  = "build/maxnum/rce_slice/$slice_views/rce_slice.lef"
gds  = "build/maxnum/rce_slice/final.gds"
lib  = { slow = "build/maxnum/rce_slice/$slice_views/rce_slice_SS.lib", typical = "build/maxnum/rce_slice/$slice_views/rce_slice_TT.lib", fast = "build/maxnum/rce_slice/$slice_views/rce_slice_FF.lib" }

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

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Test modes bypass the reset synchronizers, and the tester drives the
# resets in step with its shift and capture clocks
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["capture", "tap"]
reason = "in test mode the reset synchronizers are bypassed and the tester applies the resets synchronously to its clocks"

# The test mode flop changes only at Update-IR, while the core clocks are stopped
[[crossing]]
scheme = "other"
from   = ["u_tap.u_test_mode.u_flop"]
modes  = ["tap"]
reason = "test_mode changes only when the TAP leaves Update-IR, and the host keeps the core clocks stopped across that edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_descq.desc_ack_reg", "u_descq.snap_ack_reg", "u_descq.u_queue.bist_fail_reg", "u_mbist_descq.done_reg",
          "u_mbist_stage.done_reg", "u_regport.desc_req_reg", "u_regport.snap_req_reg", "u_slice*.bist_done", "u_slice*.bist_fail",
          "u_stage.g_column[*].u_sram.bist_fail_reg", "u_tap.u_bist_mode.u_flop", "u_tap.u_bist_start.u_flop"]
reason = "request, acknowledge and BIST status levels, each through a two-flop rce_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_rst_sync_reg.stages[*]_reg"]
modes  = ["func", "bist"]
reason = "register reset, asserted asynchronously and released through rce_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_regport.u_sync_core_reset.meta_reg", "u_rst_sync_core.stages[*]_reg"]
modes  = ["func", "bist"]
reason = "core reset, released through rce_rst_sync, and seen by the register port through its own rce_sync"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.g_instruction[*].u_instruction.u_flop", "u_tap.g_state[*].u_state.u_flop", "u_tap.u_bist_mode.u_flop",
          "u_tap.u_bist_start.u_flop", "u_tap.u_tdo.u_flop", "u_tap.u_test_mode.u_flop"]
reason = "IEEE 1149.1 test reset, which clears the TAP controller, instruction and mode flops directly, also with TCK stopped (E1)"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.desc_word[*]_reg"]
to     = ["u_descq.u_queue.u_macro.wd_in", "u_descq.u_queue.test_point[*]_reg"]
reason = "descriptor words held while the descriptor request is up; the queue and its test point register take them only with a push, after u_descq.u_sync_desc_req"

[[crossing]]
scheme = "qualified"
from   = ["u_descq.snap_completed_count[*]_reg", "u_descq.snap_completed_id[*]_reg", "u_descq.snap_noc_error_reg",
          "u_descq.snap_occupancy[*]_reg", "u_descq.snap_open_count[*]_reg", "u_descq.snap_pushed[*]_reg"]
to     = ["u_regport.reg_rdata[*]_reg"]
reason = "status snapshot held while the snapshot acknowledge is up; the register port reads it after u_regport.u_sync_snap_ack"

[[crossing]]
scheme = "other"
from   = ["u_regport.desc_word[*]_reg"]
to     = ["scan_out"]
reason = "the last flops of the top chains drive scan_out, which carries data only in shift mode, where both core clocks are one group"
