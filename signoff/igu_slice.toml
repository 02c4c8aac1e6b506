# ============================================================================
# igu_slice.toml : sign-off of the slice partition
# ============================================================================

include = ["signoff/igu_slice.limits.toml", "signoff/igu_slice.common.toml"]
design  = "designs/igu_slice.json"

[files]
synth = "build/synth/igu_slice/synth.v"
def   = "build/flow/igu_slice/final.def"
gds   = "build/flow/igu_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/igu_slice.sdc"]
vars = { SDC_MODE = "mbist" }
