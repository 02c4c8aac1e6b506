# ============================================================================
# igu_top.toml : sign-off of the top level
# ============================================================================

include = ["signoff/igu_top.limits.toml", "signoff/igu_top.common.toml", "signoff/igu_top.grade_1100.toml"]
design  = "design.json"

# Each mode's constraint audit searches every path from each of the 950
# input ports twice, and on the flat top each search takes 1 to 3 s over the
# 10 million paths that clock reconvergence keeps. The audits took 62 to 73
# minutes a mode in R17 under the whole run's load (R13's pace needed about
# 85), against the default 60, so every time-out is doubled.
patience = 2

[files]
synth = "build/synth/igu_top/synth.v"
def   = "build/flow/igu_top/final.def"
gds   = "build/flow/igu_top/final.gds"

