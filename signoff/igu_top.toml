# ============================================================================
# igu_top.toml : sign-off of the top level
# ============================================================================

include = "signoff/igu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/igu_top/synth.v"
def   = "build/flow/igu_top/final.def"
gds   = "build/flow/igu_top/final.gds"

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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "igu_slice"
lef  = "build/flow/igu_slice/igu_slice.lef"
gds  = "build/flow/igu_slice/final.gds"
lib  = { slow = "build/flow/igu_slice/igu_slice_slow.lib", typical = "build/flow/igu_slice/igu_slice_typical.lib", fast = "build/flow/igu_slice/igu_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bumps sit on a 50 um grid at the crossings of each rail's M8 and M9
# straps, VDD and VSS bumps 25 um apart on the diagonal, and feed the grid
# there.
[power]
sources.VDD = [
  ["M9", 38.58, 38.58], ["M9", 38.58, 88.58], ["M9", 38.58, 138.58], ["M9", 38.58, 188.58],
  ["M9", 38.58, 238.58], ["M9", 38.58, 288.58], ["M9", 38.58, 338.58], ["M9", 38.58, 388.58],
  ["M9", 38.58, 438.58], ["M9", 38.58, 488.58], ["M9", 38.58, 538.58], ["M9", 88.58, 38.58],
  ["M9", 88.58, 88.58], ["M9", 88.58, 138.58], ["M9", 88.58, 188.58], ["M9", 88.58, 238.58],
  ["M9", 88.58, 288.58], ["M9", 88.58, 338.58], ["M9", 88.58, 388.58], ["M9", 88.58, 438.58],
  ["M9", 88.58, 488.58], ["M9", 88.58, 538.58], ["M9", 138.58, 38.58], ["M9", 138.58, 88.58],
  ["M9", 138.58, 138.58], ["M9", 138.58, 188.58], ["M9", 138.58, 238.58], ["M9", 138.58, 288.58],
  ["M9", 138.58, 338.58], ["M9", 138.58, 388.58], ["M9", 138.58, 438.58], ["M9", 138.58, 488.58],
  ["M9", 138.58, 538.58],
]
sources.VSS = [
  ["M9", 13.58, 13.58], ["M9", 13.58, 63.58], ["M9", 13.58, 113.58], ["M9", 13.58, 163.58],
  ["M9", 13.58, 213.58], ["M9", 13.58, 263.58], ["M9", 13.58, 313.58], ["M9", 13.58, 363.58],
  ["M9", 13.58, 413.58], ["M9", 13.58, 463.58], ["M9", 13.58, 513.58], ["M9", 13.58, 563.58],
  ["M9", 63.58, 13.58], ["M9", 63.58, 63.58], ["M9", 63.58, 113.58], ["M9", 63.58, 163.58],
  ["M9", 63.58, 213.58], ["M9", 63.58, 263.58], ["M9", 63.58, 313.58], ["M9", 63.58, 363.58],
  ["M9", 63.58, 413.58], ["M9", 63.58, 463.58], ["M9", 63.58, 513.58], ["M9", 63.58, 563.58],
  ["M9", 113.58, 13.58], ["M9", 113.58, 63.58], ["M9", 113.58, 113.58], ["M9", 113.58, 163.58],
  ["M9", 113.58, 213.58], ["M9", 113.58, 263.58], ["M9", 113.58, 313.58], ["M9", 113.58, 363.58],
  ["M9", 113.58, 413.58], ["M9", 113.58, 463.58], ["M9", 113.58, 513.58], ["M9", 113.58, 563.58],
  ["M9", 163.58, 13.58], ["M9", 163.58, 63.58], ["M9", 163.58, 113.58], ["M9", 163.58, 163.58],
  ["M9", 163.58, 213.58], ["M9", 163.58, 263.58], ["M9", 163.58, 313.58], ["M9", 163.58, 363.58],
  ["M9", 163.58, 413.58], ["M9", 163.58, 463.58], ["M9", 163.58, 513.58], ["M9", 163.58, 563.58],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flops and stitches the chains, whose outputs the RTL ties low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between core_clk and reg_clk flops"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "csr_rst_n", "tap_trst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode holds every reset synchronizer released, so the raw resets reach only first stages that scan leaves alone"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP asynchronously, and TMS is held high at its release, so the controller stays in Test-Logic-Reset whichever edge it sees first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start_level*"]
gated_by = ["u_core_rst_sync.stage2*"]
reason = "BIST start level from the TAP, two-flop synchronizer in the BIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done_q*", "u_mbist_ctrl.running_q*", "u_mbist_ctrl.fail_q*"]
reason = "BIST status into the TAP, one two-flop synchronizer a bit, whose bits hold still while the status is read"
