# ============================================================================
# igu_top.grade_1100.toml : top modes at 909 ps and release 1.1's slice
# ============================================================================
# Releases 1.0 and 1.1 share them.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "capture" }

[[mode]]
name = "mbist"
sdc  = ["constraints/igu_top.sdc"]
vars = { SDC_MODE = "mbist" }

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
[[macro]]
name = "igu_slice"
lef  = "build/flow/igu_slice/igu_slice.lef"
gds  = "build/flow/igu_slice/final.gds"
lib  = { slow = "build/flow/igu_slice/igu_slice_slow.lib", typical = "build/flow/igu_slice/igu_slice_typical.lib", fast = "build/flow/igu_slice/igu_slice_fast.lib" }
