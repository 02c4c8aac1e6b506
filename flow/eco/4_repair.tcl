# =============================================================================
# 4_repair.tcl : second ECO round on the routed and extracted ECO top
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

read_libraries
read_db $results/2_route.odb
set_parasitic_model
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source_router_hooks

set block [ord::get_db_block]
set eco_cells {}
set channel [open $results/2_route_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set eco_cells $name 1
}
close $channel

# -----------------------------------------------------------------------------
# Hold all but the ECO's cells
# -----------------------------------------------------------------------------
# As in the first round, the start cells are locked and held by dont_touch,
# and so is every net that touches no cell of the ECO.
remove_fillers
global_route -start_incremental

set status {}
set start_places {}
set masters {}
set places {}
set held_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets  [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set free_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_cells $name]} {
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [$inst getLocation]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set free_nets [[$term getNet] getName] 1
      }
    }
  } else {
    dict set status $name [$inst getPlacementStatus]
    dict set start_places $name [$inst getLocation]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The round reads the first round's extraction, and nets that repair changes
# are estimated from their placement.
estimate_parasitics -placement
read_spef $results/3_round1.spef
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
      [dict get $places $name] ne [$inst getLocation]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
}
dict for {name place} $status {
  [$block findInst $name] setPlacementStatus $place
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
check_placement -verbose

# The frozen placement allows no start cell to move.
set moved 0
dict for {name place} $start_places {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
puts "4_repair: $moved start cells moved"
if {$moved > 0} {
  error "4_repair: $moved cells of the start layout moved"
}

set count 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
global_route -end_incremental -congestion_report_file $results/4_congestion.rpt
puts "4_repair: $count nets routed again"

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $results/4_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/4_repair.odb
