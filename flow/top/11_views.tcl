# =============================================================================
# 11_views.tcl : top abstract, parasitics and timing view of one corner
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# The view is written without the ports' driving cells, which would otherwise
# be counted into every arc. Each corner has a session of its own, because
# with several loaded every view takes the slow clock-to-output.
set ::env(SDC_NO_DRIVERS) 1
read_libraries
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The view keeps the arcs of the scan enable and the scan inputs, which the
# cluster times in its scan modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Parasitics and timing view
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/igu_top_$corner.spef
read_spef $views/igu_top_$corner.spef
write_timing_model -library_name igu_top_$corner -cell_name igu_top $views/igu_top_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the top uses is closed over its area, and its supply pins
# are the M9 straps under the bumps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/igu_top.lef
}
