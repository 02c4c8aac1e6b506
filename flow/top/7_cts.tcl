# =============================================================================
# 7_cts.tcl : top clock tree, setup and hold repair
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 6_detail_place

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform's clock wire value is that of thin layers; the tree runs on M5
# and above.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list       $clock_buffers \
  -root_buf       $clock_root_buffer \
  -max_slew       $clock_max_slew \
  -max_skew       $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > $results/7_cts_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_all_modes $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_worst_slack -min -digits 1 >> $results/7_cts.rpt
save_stage 7_cts
