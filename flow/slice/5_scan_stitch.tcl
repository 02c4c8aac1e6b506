# =============================================================================
# 5_scan_stitch.tcl : slice scan chains in placement order
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/slice/settings.tcl

load_stage 4_place

stitch_chains $scan_chains DLLx1_ASAP7_75t_R 10.0 $results/scan_chains.tsv
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set chains_stitched 1
source $flow_dir/checks/place_check.tcl

save_stage 5_scan_stitch
