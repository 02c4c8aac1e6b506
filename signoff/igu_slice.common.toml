# ============================================================================
# igu_slice.common.toml : slice sign-off settings of every grade
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's share of each boundary path, derived from the top floorplan in
# the specification: 545 ps on the west links in the functional modes (454 ps
# of trunk and 91 ps between the levels, at any period), 60% of the scan
# modes' period, and the unit's 320 ps and 60 ps for the top's port buffer on
# the element stream.
[[timing.port]]
name      = ["core_rst_n", "cfg_*", "stat_*", "fetch_*", "beat_*", "alloc_*", "req_*", "rsp_*", "mbist_*", "scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = ["core_rst_n", "cfg_*", "stat_*", "fetch_*", "beat_*", "alloc_*", "req_*", "rsp_*", "mbist_*", "scan_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "elem_*"
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]
load_ff   = 4.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no reset synchronizer or clock select, so the scan mode port of its scan interface has no load inside it"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains, whose outputs the RTL ties low"
