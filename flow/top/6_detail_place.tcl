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
# The register clock select stays as the RTL built it.
set_dont_touch [get_cells $clock_select_cells]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# Repair cells join the group of the cell that they were inserted beside, and
# legal placement would then pull a trunk buffer back into the north band, up
# to 340 um from its net. Only the band's own units are kept in their groups.
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    set own 0
    foreach pattern $north_band_cells {
      if {[string match $pattern [$inst getName]]} {
        set own 1
      }
    }
    if {!$own} {
      $group removeInst $inst
    }
  }
}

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
