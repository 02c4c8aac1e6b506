# =============================================================================
# 6_detail_place.tcl : top port buffers, repair and legal placement
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

load_stage 5_scan_stitch

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------
# Routes are found for the report only and are not saved.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $results/6_congestion.rpt
