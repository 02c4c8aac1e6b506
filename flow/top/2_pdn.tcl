# =============================================================================
# 2_pdn.tcl : top power grid from the bumps down to the slices
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

load_stage 1_floorplan

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 are limited to 2 um wide, so each bump lands on a bundle of M9
# straps of its own net that runs the die's height under the bump column.
# M8 alternates VDD and VSS at the least spacing of wide straps and spreads
# the current sideways to M7, which is kept at the track-friendly pitch of
# the first grid over the west column's routing.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# A slice's M6 supply pins span 119.88 um, which holds twelve M7 columns of
# one net but not of both. The M7 straps are shifted so that VDD, which has
# the fewer bumps, gets the twelve; at the fixed offset of R17 it got eleven
# and its drop at the south slice rose from 9.3 to 11.5 mV.
proc m7_strap_offset {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set slice [lindex [find_slices] 0]
  set pin_x0 ""
  foreach mpin [[[$slice getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $::slice_supply_layer} {
        set pin_x0 [expr {[lindex [$slice getLocation] 0] + [$box xMin]}]
      }
    }
  }
  if {$pin_x0 eq ""} {
    error "2_pdn: no $::slice_supply_layer VDD pin on [$slice getName]"
  }
  set vdd_center [expr {$pin_x0 / double($dbu) + $::m7_pin_margin + $::m7_strap_width / 2.0}]
  set vss_center [expr {$vdd_center - $::m7_strap_width - $::m7_strap_spacing}]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set offset [expr {fmod($vss_center - $core_x0 + 10 * $::m7_strap_pitch, $::m7_strap_pitch)}]
  puts [format "2_pdn: M7 straps at offset %.3f um, first VDD column %.3f um inside the slice pins" $offset $::m7_pin_margin]
  return $offset
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [m7_strap_offset]
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing $supply_strap_spacing \
  -pitch [expr {2 * ($supply_strap_width + $supply_strap_spacing)}] -offset 0.5

foreach net {VSS VDD} column_offset [list 0.0 [expr {$bump_pitch / 2.0}]] {
  for {set strap 0} {$strap < $bump_straps} {incr strap} {
    set offset [expr {[bump_strap_center $strap] + $column_offset}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $supply_strap_width \
      -pitch $bump_pitch -offset $offset
  }
}

# Vias above M5 take the kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.16 0.16}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

# -----------------------------------------------------------------------------
# Slice grid
# -----------------------------------------------------------------------------
# The slices' M6 supply pins meet the top's M7 straps.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------
# Sign-off takes the bumps as points on M9. Each bump is given as three rows
# of points across the straps of its net that lie under its pad, and the list
# is written for signoff/igu_top.toml (flow/top/bump_sources.py).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sources [open $results/bump_sources.txt w]
foreach net {VSS VDD} shift [list 0.0 [expr {$bump_pitch / 2.0}]] {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set centers [lsort -real -unique $centers]
  set bumps 0
  for {set y [expr {$core_y0 + $bump_offset + $shift}]} {$y + $bump_pad / 2.0 <= $core_y1} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$core_x0 + $bump_offset + $shift}]} {$x + $bump_pad / 2.0 <= $core_x1} {set x [expr {$x + $bump_pitch}]} {
      incr bumps
      foreach center $centers {
        if {abs($center - $x) > $bump_pad / 2.0 + 0.01} {
          continue
        }
        foreach row {-1 0 1} {
          puts $sources [format "%s %.3f %.3f" $net $center [expr {$y + $row * $bump_pad / 3.0}]]
        }
      }
    }
  }
  puts [format "Bumps: %d on %s, %d M9 straps" $bumps $net [llength $centers]]
}
close $sources

save_stage 2_pdn
