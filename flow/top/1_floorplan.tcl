# =============================================================================
# 1_floorplan.tcl : top outline, slice column, north band, pins, taps
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/top/settings.tcl

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The slices stack in one column beside the west column, with the north band
# above them.
set slices [find_slices]
set slice_count  [llength $slices]
set slice_width  [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set column_height [expr {$slice_count * $slice_height + ($slice_count - 1) * $slice_channel}]

# The west column carries the crossbar trunks and every slice's west pins, so
# its width follows the top's cell area at a low utilization, and is never
# under min_west_column. Flops count as their scan twins.
proc cell_area {insts} {
  set db  [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

set cell_area [cell_area [$block getInsts]]
set west_column [expr {max($min_west_column, $cell_area / ($column_height * $column_utilization))}]
set west_column [expr {ceil($west_column / $site_width) * $site_width}]

# A speed grade keeps release 1.1's outline, whatever its own cell area.
if {$west_column_width ne ""} {
  set west_column $west_column_width
}
set core_height   [expr {ceil(($column_height + $north_band) / $row_height) * $row_height}]
set core_width    [expr {ceil(($west_column + $slice_width + $east_gap) / $site_width) * $site_width}]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, west column %.3f um, core %.3f x %.3f um, column %.3f um" \
  $cell_area $west_column $core_width $core_height $column_height]

# -----------------------------------------------------------------------------
# Slice column
# -----------------------------------------------------------------------------
proc on_track_grid {value} {
  return [expr {round($value / $::macro_grid) * $::macro_grid}]
}

set slice_x [on_track_grid [expr {$core_x1 - $east_gap - $slice_width}]]
set column_top [expr {$core_y1 - $north_band}]
set index 0
foreach slice $slices {
  set slice_y [on_track_grid [expr {$column_top - ($index + 1) * $slice_height - $index * $slice_channel}]]
  place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  puts [format "Slice %s at %.3f %.3f" [$slice getName] $slice_x $slice_y]
  incr index
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# The channels between slices hold no cells. The placer had filled them with
# up to 3,000 cells each, whose wires all left by the channel's west mouth
# beside the slices' pins, and the router could not close there. Rows inside
# a channel keep only their parts west and east of the slice column.
set slice_bottoms [lsort -real [lmap slice $slices {expr {[[$slice getBBox] yMin] / double($dbu)}}]]
set slice_tops    [lsort -real [lmap slice $slices {expr {[[$slice getBBox] yMax] / double($dbu)}}]]
set column_x0 [expr {round(($slice_x - $slice_halo) / $site_width) * [$site getWidth]}]
set column_x1 [expr {round(($slice_x + $slice_width + $slice_halo) / $site_width) * [$site getWidth]}]
set split_rows 0
foreach row [$block getRows] {
  set row_y0 [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set row_y1 [expr {$row_y0 + $row_height}]
  foreach top [lrange $slice_tops 0 end-1] bottom [lrange $slice_bottoms 1 end] {
    if {$row_y0 < $top || $row_y1 > $bottom} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    set row_end [[$row getBBox] xMax]
    set name    [$row getName]
    set orient  [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
      [expr {($column_x0 - $row_x) / [$site getWidth]}] [$site getWidth]
    odb::dbRow_create $block ${name}_east $site $column_x1 $row_y $orient HORIZONTAL \
      [expr {($row_end - $column_x1) / [$site getWidth]}] [$site getWidth]
    incr split_rows
  }
}
puts [format "Channels: %d rows cut at the slice column" $split_rows]

# -----------------------------------------------------------------------------
# North band
# -----------------------------------------------------------------------------
set band_y0 [expr {$column_top + $slice_halo}]
set band [odb::dbRegion_create $block north_band]
$band setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band north_band]
set band_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [matches_any [$inst getName] $north_band_cells]} {
    $band_group addInst $inst
    incr band_count
  }
}
puts [format "North band: %d cells above %.3f um" $band_count $band_y0]

# The placer keeps every other group out of a region. The test corner is
# therefore sized from its own cells at test_corner_density, so that the rest
# of the band stays free for the register bus and its turn down the column.
set test_corner [odb::dbRegion_create $block test_corner]
$test_corner setRegionType INCLUSIVE
set test_group [odb::dbGroup_create $test_corner test_corner]
set test_cells {}
foreach inst [$band_group getInsts] {
  if {[matches_any [$inst getName] $test_corner_cells]} {
    $band_group removeInst $inst
    $test_group addInst $inst
    lappend test_cells $inst
  }
}
set test_width [expr {[cell_area $test_cells] / (($core_y1 - $band_y0) * $test_corner_density)}]
set test_width [expr {min($west_column, ceil($test_width / $site_width) * $site_width)}]
odb::dbBox_create $test_corner [expr {round($core_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round(($core_x0 + $test_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]

# The band's region starts east of the test corner, since sign-off takes a
# cell inside another group's region as misplaced.
odb::dbBox_create $band [expr {round(($core_x0 + $test_width) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
puts [format "Test corner: %d cells west of %.3f um" [llength $test_cells] [expr {$core_x0 + $test_width}]]

# -----------------------------------------------------------------------------
# Taps and rows
# -----------------------------------------------------------------------------
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $slice_halo \
  -halo_width_y   $slice_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
place_top_pins

save_stage 1_floorplan
