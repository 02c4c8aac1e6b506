# =============================================================================
# 3_scan_swap.tcl : top flops to scan flops
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/top/settings.tcl

load_stage 2_pdn

swap_scan_flops $scan_exclude
global_connect

save_stage 3_scan_swap
