# =============================================================================
# 9_detail_route.tcl : top detailed routing, routed repair and fill
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 8_global_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_router_hooks

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
read_guides $results/8_global_route.guide
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $results/9_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# Timing on extracted wires is repaired, rerouted and extracted again by the
# router's own loop.
# The capture-mode round may delay functional paths, since that mode times
# setup at the scan clock, so a last functional round follows it, taking
# every gain where routed_last_all_gains is set. Where
# routed_capture_skip_hold is set, that round repairs slew and load alone,
# and the ECO stage mends its hold.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Port budgets count from the register nearest the mean clock arrival, which
# each reading of the constraints picks on the parasitics at hand, and the
# stage first reads them before any wire is extracted. Where
# routed_reference_extracted is set, each mode is read on a full extraction.
proc read_routed_mode {mode} {
  if {$::routed_reference_extracted} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::results/9_reference.spef
    foreach stage_corner $::stage_corners {
      read_spef -corner $stage_corner $::results/9_reference.spef
    }
  }
  read_mode $mode
}

if {$routed_repair} {
  if {$routed_reference_extracted} {
    read_routed_mode func
  }
  router_hook routed_repair $setup_margin $routed_hold_margin
  read_routed_mode capture
  router_hook routed_repair $setup_margin $routed_hold_margin 0 $routed_capture_skip_hold
  read_routed_mode func
  router_hook routed_repair $setup_margin $routed_hold_margin $routed_last_all_gains
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 9_detail_route
