# ============================================================================
# igu_top-eco.toml : sign-off of the top after the arbiter ECO
# ============================================================================
# Release 1.1's top: release 1.0's routed top with the response arbiter's
# change copied in by the ECO, against the patched copy of the sources.

include = ["signoff/igu_top.limits.toml", "signoff/igu_top.common.toml", "signoff/igu_top.grade_1100.toml", "signoff/igu_top-eco.frozen.toml"]
name    = "igu_top-eco"
design  = "build/eco/design.json"

# The constraint audits take about an hour a mode on the flat top, as in the
# top's own sign-off file.
patience = 2

[files]
synth = "build/eco/synth/igu_top/synth.v"
def   = "build/flow/igu_top_eco/final.def"
gds   = "build/flow/igu_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Response waits
# ----------------------------------------------------------------------------
# The bench prints the longest wait at the bank pins and the longest stay in
# a skid entry of each run.
[[goal]]
figure = "bench_max_rsp_pin_wait"
max    = 64

[[goal]]
figure = "bench_max_rsp_skid_stay"
max    = 128
