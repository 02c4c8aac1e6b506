# =============================================================================
# 9_eco.tcl : top supply connections and slew ECO on the routed database
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set eco_hold [expr {$eco_hold_margin > 0 || $eco_capture_hold_margin > 0 || [llength $eco_cell_swaps] > 0}]
set stage_corners [expr {$eco_hold ? {slow fast} : {slow}}]
load_stage 9_detail_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
# A supply net held by dont_touch is skipped by the connection rules without
# an error, which left the fillers and the forwarded clock's driver
# unconnected in R12, so every supply pin is counted here.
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
  error "9_eco: $unconnected supply pins are unconnected"
}

# -----------------------------------------------------------------------------
# Slew on the scan control nets
# -----------------------------------------------------------------------------
# Every mode holds scan_mode, and all but capture scan_en, by case analysis,
# so no repair saw the slew on their fan-out trees, while sign-off limits it
# on every net. With the case analysis lifted, each driver that misses the
# limit less a margin is swapped to the SLVT cell of the same footprint,
# which leaves the routing as it is.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/9_eco.spef
if {$eco_hold} {
  foreach stage_corner $stage_corners {
    read_spef -corner $stage_corner $results/9_eco.spef
  }
} else {
  read_spef $results/9_eco.spef
}
unset_case_analysis [get_ports $case_analysis_ports]
set_max_transition [expr {$max_slew_ps - $eco_slew_margin}] [current_design]

set swapped {}
foreach round {1 2} {
  set report $results/9_eco_slew_$round.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set pins [regexp -all -inline -line {^(\S+)[ \t]+.*\(VIOLATED\)$} [read $channel]]
  close $channel
  set drivers {}
  foreach {line name} $pins {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  foreach cell [lsort -unique [lmap cell $drivers {get_full_name $cell}]] {
    set master [get_property [get_cells $cell] ref_name]
    regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} faster
    if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} {
      puts "9_eco: $cell ($master) misses the slew limit and has no faster twin"
      continue
    }
    replace_cell $cell $faster
    lappend swapped "$cell $master $faster"
    puts "9_eco: $cell $master -> $faster"
  }
}
report_check_types -max_slew -violators > $results/9_eco_slew.rpt
puts "9_eco: [llength $swapped] drivers swapped"

# -----------------------------------------------------------------------------
# Hold on the full extraction
# -----------------------------------------------------------------------------
# Every cell of the routed layout is locked and held, so repair can only add
# buffers, and the nets of the added buffers alone are routed again.
if {$eco_hold} {
  set block [ord::get_db_block]
  read_mode func
  remove_fillers
  global_route -start_incremental

  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }

  # The cells of eco_cell_swaps take their new masters, and only they may
  # move to make room for them
  set swapped_nets {}
  foreach {name cell} $eco_cell_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "9_eco: cell $name is not in the layout"
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    set master [[$inst getMaster] getName]
    replace_cell $name $cell
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        lappend swapped_nets [[$term getNet] getName]
      }
    }
    puts "9_eco: $name $master -> $cell"
  }

  # In the functional mode alone: the capture mode times setup at the scan
  # clock, and its hold pass delayed functional paths by up to 236 ps.
  if {$eco_hold_margin > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Capture mode: a delay buffer beside each end that misses the margin, up
  # to three deep. The routed capture-mode round left these ends alone,
  # because its hold pass padded the bank inputs, whose setup that mode's
  # scan clock does not time.
  if {$eco_capture_hold_margin > 0} {
    read_mode capture
    set dbu [$block getDbUnitsPerMicron]
    foreach depth {1 2 3} {
      set ends {}
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $eco_capture_hold_margin] {
        lappend ends [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
      }
      foreach {pin slack} $ends {
        set term [$block findITerm $pin]
        set load [$term getInst]
        lassign [$term getAvgXY] found x y
        $load setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $eco_capture_hold_cell -load_pins [list $pin] \
                      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                      -buffer_name capture_hold -net_name capture_hold]
        $load setDoNotTouch 1
        puts [format "9_eco: capture hold %s %+.1f ps, %s added" $pin $slack [get_full_name $buffer]]
      }
      if {[llength $ends] == 0} {
        break
      }
    }
    read_mode func
  }
  detailed_placement

  set touched {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] status held
      $inst setPlacementStatus $status
      $inst setDoNotTouch $held
      continue
    }
    incr added
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
  foreach name $swapped_nets {
    dict set touched $name 1
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $results/9_eco_congestion.rpt
  puts "9_eco: $added hold cells added, [dict size $touched] nets routed again"

  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $results/9_eco_route_drc.rpt \
    -droute_time_limit    $route_time_limit \
    -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

save_stage 9_eco
