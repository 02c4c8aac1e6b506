# =============================================================================
# 11_views.tcl : slice abstract and timing view of one corner
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/slice/settings.tcl

# The view is written without the ports' driving cells, which would otherwise
# be counted into every arc and hide hold at the top. Each corner has a session
# of its own, because with several loaded every view takes the slow
# clock-to-output.
set ::env(SDC_NO_DRIVERS) 1

# Views of the placed slice, from the tree stage on wires estimated from the
# placement, let the top be placed and timed flat before either is routed.
set stage final
set views_dir $results
if {[info exists ::env(VIEWS_STAGE)]} {
  set stage $::env(VIEWS_STAGE)
  set views_dir $results/${stage}_views
  file mkdir $views_dir
}
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The view keeps the scan enable's arcs, which the top times in its scan modes.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the slice routes on is closed over its area, so the top
# routes across it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/igu_slice.lef
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# Routed timing on extracted wires and the built tree.
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/11_views_$corner.spef
  read_spef $results/11_views_$corner.spef
} else {
  estimate_parasitics -placement -spef_file $views_dir/igu_slice_$corner.spef
}
write_timing_model -library_name igu_slice_$corner -cell_name igu_slice $views_dir/igu_slice_$corner.lib
