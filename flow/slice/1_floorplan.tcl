# =============================================================================
# 1_floorplan.tcl : slice outline, macros, pins and taps
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/slice/settings.tcl

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# The die, not the core, is the 2:1 rectangle. Rows are added in pairs until
# the core holds the cells at the target utilization.
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
set rows      [expr {2 * int(sqrt($core_area / $core_aspect) / $row_height / 2)}]
while {1} {
  set core_height [expr {$rows * $row_height}]
  set die_width   [expr {$core_aspect * ($core_height + 2 * $die_margin)}]
  set sites       [expr {int(($die_width - 2 * $die_margin) / $site_width)}]
  set core_width  [expr {$sites * $site_width}]
  if {$core_width * $core_height >= $core_area} {
    break
  }
  incr rows 2
}

# Then rows come off in pairs while the die exceeds its goal.
while {$core_aspect * ($core_height + 2 * $die_margin) * ($core_height + 2 * $die_margin) > $max_die_area} {
  incr rows -2
  set core_height [expr {$rows * $row_height}]
  set die_width   [expr {$core_aspect * ($core_height + 2 * $die_margin)}]
  set sites       [expr {int(($die_width - 2 * $die_margin) / $site_width)}]
  set core_width  [expr {$sites * $site_width}]
}

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width [expr {$core_y1 + $die_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%% now, %.1f%% grown" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# All three sit against the north edge of the core. The index queue is centred
# in the west third with its pins facing west. The even reorder bank is
# mirrored so that its pins face those of the odd bank across the channel, and
# the odd bank closes the east edge.
proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc on_pitch {value} {
  return [expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid}]
}

set index_inst [find_macro $index_macro]
set even_inst  [find_macro $even_macro]
set odd_inst   [find_macro $odd_macro]

set macro_width  [expr {[[$index_inst getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$index_inst getMaster] getHeight] / double($dbu)}]
set macro_y      [on_pitch [expr {$core_y1 - $macro_height}]]

# Whole M5 strap pairs that cross a macro standing at x
proc strap_pairs {x} {
  set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set first [expr {$::core_x0 + $::m5_strap_offset - $::m5_strap_width / 2.0}]
  set count 0
  for {set left $first} {$left < $x + $::macro_width} {set left [expr {$left + $::m5_strap_pitch}]} {
    if {$left >= $x && $left + $pair <= $x + $::macro_width} {
      incr count
    }
  }
  return $count
}

proc across_straps {x} {
  set start [expr {round($x / $::macro_grid)}]
  for {set step $start} {[strap_pairs [expr {$step * $::macro_grid}]] < $::macro_strap_pairs} {incr step -1} {
    if {($start - $step) * $::macro_grid > $::m5_strap_pitch} {
      error "no macro position near $x meets $::macro_strap_pairs strap pairs"
    }
  }
  return [expr {$step * $::macro_grid}]
}

set index_x [across_straps [on_pitch [expr {$core_x0 + $core_width / 6.0 - $macro_width / 2.0}]]]
set odd_x   [across_straps [on_pitch [expr {$core_x1 - $macro_width}]]]
set even_x  [across_straps [on_pitch [expr {$odd_x - $reorder_channel - $macro_width}]]]

place_macro -macro_name [$index_inst getName] -location [list $index_x $macro_y] -orientation R0 -exact
place_macro -macro_name [$even_inst getName]  -location [list $even_x $macro_y]  -orientation MY -exact
place_macro -macro_name [$odd_inst getName]   -location [list $odd_x $macro_y]   -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

macro_pin_keepout $macro_pin_keepout

# -----------------------------------------------------------------------------
# Taps and rows
# -----------------------------------------------------------------------------
# Rows inside a macro's halo are cut, and a leftover row shorter than
# min_row_width is dropped because it would get no tap.
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $min_row_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
place_slice_pins

save_stage 1_floorplan
