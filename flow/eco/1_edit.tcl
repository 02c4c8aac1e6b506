# =============================================================================
# 1_edit.tcl : copy the changed cones into the routed top
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl
source $::env(ECO_CONES)

set stage_corners {slow fast}
read_libraries
read_db $::env(ECO_START)
set_parasitic_model
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
# Every cell as it stood, so that only the change's own cells move later
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

# Start cells that moved since the start, which the frozen placement forbids
proc moved_cells {step} {
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved "$name $place -> [$inst getLocation] [$inst getOrient]"
    }
  }
  puts "1_edit: [llength $moved] start cells moved after $step"
  if {[llength $moved] > 0} {
    set channel [open $::results/1_edit_moved_$step.txt w]
    puts $channel [join $moved \n]
    close $channel
  }
  return [llength $moved]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets where the cones start
# -----------------------------------------------------------------------------
# A net of the layout whose function the changed RTL keeps is taken as it is.
# An input port is taken after its port buffer, which keeps the port's single
# load. A constant gets a tie cell of its own.
proc buffer_output {net} {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          return [$term getNet]
        }
      }
    }
  }
  return $net
}

set touched {}
set net_map {}
set new_cells {}
set tie_count 0
foreach start $eco_starts {
  lassign $start net kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "1_edit: no instance $name in the routed top"
      }
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "1_edit: $name/$pin has no net in the routed top"
      }
      set target [$term getNet]
    }
    net {
      set target [$block findNet $name]
      if {$target eq "NULL"} {
        error "1_edit: no net $name in the routed top"
      }
    }
    port {
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        error "1_edit: no port $name in the routed top"
      }
      set target [buffer_output [$term getNet]]
    }
    constant {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set inst [odb::dbInst_create $block $master eco_tie_[incr tie_count]]
      set target [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $target
      lappend new_cells $inst
    }
  }
  dict set net_map $net $target
  dict set touched [$target getName] 1
}

# -----------------------------------------------------------------------------
# Cone cells
# -----------------------------------------------------------------------------
set net_count 0
proc eco_net {net} {
  if {![dict exists $::net_map $net]} {
    set name eco_net_[incr ::net_count]
    dict set ::net_map $net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
  }
  return [dict get $::net_map $net]
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "1_edit: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_[string map {. _ [ _ ] _ $ _} [string trim $name _]]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
set old_inputs {}
foreach register $eco_registers {
  lassign $register name net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "1_edit: no register $name in the routed top"
  }
  set term [$inst findITerm D]
  set old [$term getNet]
  $term disconnect
  lappend old_inputs $old
  dict set touched [$old getName] 1
  $term connect [eco_net $net]
}

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------
# A gate whose outputs drive nothing any more is removed, and so on back
# through its inputs. Registers, blocks and the clock tree stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set work [lmap net $old_inputs {expr {$net}}]
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}] || ![unloaded $net]} {
    continue
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set outputs_dead 1
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![unloaded [$term getNet]]} {
        set outputs_dead 0
      }
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    if {!$outputs_dead} {
      continue
    }
    lappend removed "[$inst getName] [$master getName]"
    set outputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend outputs [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach dead $outputs {
      dict unset touched [$dead getName]
      odb::dbNet_destroy $dead
    }
    foreach input $inputs {
      dict set touched [$input getName] 1
      lappend work $input
    }
  }
}
puts "1_edit: [llength $new_cells] cells added, [llength $removed] removed"

set channel [open $results/1_edit_removed.txt w]
puts $channel [join $removed \n]
close $channel

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, found in a few
# rounds from the fixed pins inward, and is then legalised into free sites
# with every start cell locked. A net of the layout counts by its driver
# alone, since a new load may join it anywhere, and a register's D pin counts
# four times, so that the gate before it lies close by.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set location {}
proc pin_location {term} {
  set inst [$term getInst]
  if {[dict exists $::new_names [$inst getName]]} {
    if {[dict exists $::location [$inst getName]]} {
      return [dict get $::location [$inst getName]]
    }
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net inst} {
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne {} && ![dict exists $::new_names [[$driver getInst] getName]]} {
    if {[$driver getInst] eq $inst} {
      return {}
    }
    return [list [pin_location $driver]]
  }
  set points {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} {
      continue
    }
    set point [pin_location $term]
    if {$point eq {}} {
      continue
    }
    set weight [expr {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "D" ? 4 : 1}]
    for {set k 0} {$k < $weight} {incr k} {
      lappend points $point
    }
  }
  return $points
}

foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
        continue
      }
      foreach point [net_points $net $inst] {
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set location [$inst getName] \
        [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $location [$inst getName]]} {
    error "1_edit: [$inst getName] connects to no placed pin"
  }
  lassign [dict get $location [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose
moved_cells placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires and are routed again.
proc route_touched {} {
  set count 0
  foreach name [lsort [dict keys $::touched]] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental -congestion_report_file $::results/1_congestion.rpt
  puts "1_edit: $count nets routed again"
}

proc report_changed {report} {
  estimate_parasitics -global_routing
  set cells [lmap name [dict keys $::new_names] {expr {[$::block findInst $name] ne "NULL" ? $name : [continue]}}]
  set pins [get_pins -of_objects [get_cells $cells]]
  report_checks -path_delay max -through $pins -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -through $pins -group_path_count 5 -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
}

route_touched
report_changed $results/1_edit_unrepaired.rpt

# -----------------------------------------------------------------------------
# Repair of the new cells
# -----------------------------------------------------------------------------
# Every start cell, and every net whose pins did not change, is held as it is,
# so that repair sizes and buffers only the change's own cells and nets. The
# start cells are also locked in place, since repair's own legalising moves
# neighbours that are only held by dont_touch.
set held_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets  [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold_all_modes $hold_margin
repair_timing -setup -setup_margin $setup_margin
moved_cells repair

foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set new_names [$inst getName] 1
    dict set touched_cells [$inst getName] 1
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
    $inst setDoNotTouch 0
  }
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
moved_cells legalisation
route_touched

# -----------------------------------------------------------------------------
# Changed paths
# -----------------------------------------------------------------------------
set channel [open $results/1_edit_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

report_changed $results/1_edit.rpt
write_db $results/1_edit.odb

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
source_router_hooks
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -output_drc           $results/2_route_drc.rpt \
  -droute_time_limit    $route_time_limit \
  -verbose 1
moved_cells route
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/2_route.odb

set channel [open $results/2_route_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $channel [$inst getName]
  }
}
close $channel
