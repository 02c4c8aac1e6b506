# =============================================================================
# 10_final.tcl : top final database, GDS and routed timing
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 9_eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_router_hooks

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------
# A layout with faults left is still written, so that sign-off reports them
# in full.
set wiring_faults [router_hook finish_route]
if {$wiring_faults > 0} {
  puts "10_final: WARNING $wiring_faults route markers or wiring faults are left"
}

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage final
router_hook write_gds $results/final.gds $cell_gds

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# Extraction refuses a layout with shorts. The stage then reports timing on
# estimated wires and says so, since the layout is already written.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "10_final: WARNING no extraction ($message), timing on global-route estimates"
  set wiring_faults [expr {max($wiring_faults, 1)}]
  estimate_parasitics -global_routing
} else {
  write_spef $results/final.spef
  read_spef $results/final.spef
}

set report $results/final.rpt
set channel [open $report w]
puts $channel "route markers and wiring faults $wiring_faults"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach stage_corner $stage_corners {
  report_checks -path_delay max -corner $stage_corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $stage_corner -group_path_count 5 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
