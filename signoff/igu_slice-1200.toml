# ============================================================================
# igu_slice-1200.toml : sign-off of the slice at the 1.2 GHz grade
# ============================================================================
# Release 1.1's sources (the patched copy) implemented again at 833 ps

include = ["signoff/igu_slice.limits.toml", "signoff/igu_slice.common.toml"]
design  = "build/eco/design_slice-1200.json"

[files]
synth = "build/eco/synth/igu_slice/synth.v"
def   = "build/flow_1200/igu_slice/final.def"
gds   = "build/flow_1200/igu_slice/final.gds"

[[goal]]
figure = "period_ns"
max    = 0.8334

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "func", CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "shift", CORE_PERIOD = "833" }

[[mode]]
name = "capture"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "capture", CORE_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "mbist", CORE_PERIOD = "833" }
