# =============================================================================
# router_hooks.tcl : laypnr's own commands for the layout stages
# =============================================================================

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
proc hook_routed_repair {setup_margin hold_margin {all_gains 0} {skip_hold 0}} {
  set gains [expr {$all_gains ? {-all_gains} : {}}]
  if {$skip_hold} {
    lappend gains -skip_hold
  }
  repair_routed_timing {*}$gains \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# -----------------------------------------------------------------------------
# Wiring checks
# -----------------------------------------------------------------------------
proc hook_finish_route {} {
  set markers [finish_route]
  set faults  [check_wiring]
  puts "router_hooks: $markers route markers, $faults wiring faults"
  return [expr {$markers + $faults}]
}

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The register-file macro has no layout in the kit and stays an empty cell.
proc hook_write_gds {gds_file cell_gds_files} {
  write_gds \
    -tech        $::platform_dir/KLayout/asap7.lyt \
    -cells       $cell_gds_files \
    -allow_empty {fakeregfile.*} \
    $gds_file
}
