# =============================================================================
# grid_abstract.tcl : top abstract after the grid stage
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

# The outline, pins and bump straps stand from the grid stage on, so the
# drop-in can be judged before placement.
read_libraries
read_physical
read_db $results/2_pdn.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
