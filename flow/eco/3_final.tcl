# =============================================================================
# 3_final.tcl : ECO top database, GDS and routed timing of one round
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
read_libraries
# Each round's routed database is finished and extracted under a name of
# its own, the last round's as final.
set routed $::env(ECO_ROUTED)
set out    $::env(ECO_OUT)
read_db $results/$routed.odb
set_parasitic_model
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_router_hooks

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "3_final: $unconnected supply pins are unconnected"
}

# -----------------------------------------------------------------------------
# Wiring, final database and GDS
# -----------------------------------------------------------------------------
set wiring_faults [router_hook finish_route]
if {$wiring_faults > 0} {
  puts "3_final: WARNING $wiring_faults route markers or wiring faults are left"
}
save_stage $out
router_hook write_gds $results/$out.gds $cell_gds

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$out.spef
read_spef $results/$out.spef

set report $results/$out.rpt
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
set changed [get_pins -of_objects [get_cells eco_*]]
report_checks -path_delay max -through $changed -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/${out}_changed.rpt
report_checks -path_delay min -through $changed -group_path_count 5 -digits 1 >> $results/${out}_changed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
