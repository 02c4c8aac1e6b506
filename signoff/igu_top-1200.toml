# ============================================================================
# igu_top-1200.toml : sign-off of the top at the 1.2 GHz grade
# ============================================================================
# Release 1.1's sources (the patched copy) implemented again at 833 ps, on
# the grade's slice

include = ["signoff/igu_top.limits.toml", "signoff/igu_top.common.toml"]
design  = "build/eco/design-1200.json"

# The constraint audits take about an hour a mode on the flat top, as in the
# top's own sign-off file.
patience = 2

[files]
synth = "build/eco/synth_1200/igu_top/synth.v"
def   = "build/flow_1200/igu_top/final.def"
gds   = "build/flow_1200/igu_top/final.gds"

[[goal]]
figure = "period_ns"
max    = 0.8334

# ----------------------------------------------------------------------------
# Response waits
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_max_rsp_pin_wait"
max    = 64

[[goal]]
figure = "bench_max_rsp_skid_stay"
max    = 128

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD = "833" }

[[mode]]
name = "capture"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "capture", CORE_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "mbist", CORE_PERIOD = "833" }

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
[[macro]]
name   = "igu_slice"
lef    = "build/flow_1200/igu_slice/igu_slice.lef"
gds    = "build/flow_1200/igu_slice/final.gds"
lib    = { slow = "build/flow_1200/igu_slice/igu_slice_slow.lib", typical = "build/flow_1200/igu_slice/igu_slice_typical.lib", fast = "build/flow_1200/igu_slice/igu_slice_fast.lib" }
report = "build/signoff/igu_slice-1200/report.json"
