# =============================================================================
# 8_global_route.tcl : top global routing and repair on routed estimates
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 7_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_router_hooks

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $results/8_congestion.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold_all_modes $hold_margin

# Capture mode times setup at the scan clock, so its hold pass is free to
# delay functional paths, and at global route it left the bank inputs 150 ps
# short. Setup is repaired again in the functional mode, which kept hold met
# in both modes.
repair_timing -setup -setup_margin $setup_margin
release_repair_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/8_congestion_final.rpt

estimate_parasitics -global_routing
report_stage 8_global_route
report_worst_slack -min -digits 1 >> $results/8_global_route.rpt
save_stage 8_global_route
write_guides $results/8_global_route.guide
