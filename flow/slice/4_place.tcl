# =============================================================================
# 4_place.tcl : slice global placement, timing driven at the slow corner
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/slice/settings.tcl

load_stage 3_scan_swap

# -----------------------------------------------------------------------------
# Pins from a first placement
# -----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
place_slice_pins

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 4_place
# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set chains_stitched 0
source $flow_dir/checks/place_check.tcl

save_stage 4_place
