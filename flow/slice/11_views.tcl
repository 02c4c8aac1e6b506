# =============================================================================
# 7_views.tcl : slice abstract and timing view of one corner
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/slice/settings.tcl

# The view is written without the ports' driving cells, which would otherwise
# be counted into every arc and hide hold at the top. Each corner has a session
# of its own, because with several loaded every view takes the slow
# clock-to-output.
set ::env(SDC_NO_DRIVERS) 1
load_stage 6_detail_place

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the slice routes on is closed over its area, so the top
# routes across it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/igu_slice.lef
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
# Placed timing on estimated wires and ideal clocks.
estimate_parasitics -placement
write_timing_model -library_name igu_slice_$corner -cell_name igu_slice $results/igu_slice_$corner.lib
