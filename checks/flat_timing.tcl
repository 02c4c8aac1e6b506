# ============================================================================
# flat_timing.tcl : worst setup and hold paths of one flat session
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Worst slack and paths
# ----------------------------------------------------------------------------
set figures [open $out_dir/figures.txt w]
puts $figures "worst setup_ps [worst_slack -max]"
puts $figures "worst hold_ps [worst_slack -min]"
close $figures

foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format json > $out_dir/$check.json
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$check.rpt
}

if {$failed} {
  exit 1
}
puts "FLAT-DONE"
