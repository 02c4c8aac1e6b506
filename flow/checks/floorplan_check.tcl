# =============================================================================
# floorplan_check.tcl : placed level against floorplan and scan targets
# =============================================================================
# Run on a placed DEF, for example
#   DESIGN_NAME=igu_slice CHECK_DEF=build/flow/igu_slice/6_detail_place.def \
#     FLOW_HOME=... openroad -exit flow/checks/floorplan_check.tcl
# The top also needs SLICE_VIEWS, the folder of the slice's abstract.

set check_dir [file dirname [file normalize [info script]]]
set flow_dir  [file dirname $check_dir]
set repo_dir  [file dirname $flow_dir]

if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) [file dirname [file normalize $::env(CHECK_DEF)]]
}
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
set level [expr {$design eq "igu_top" ? "top" : "slice"}]
source $flow_dir/$level/settings.tcl

read_physical
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc result {ok item detail} {
  if {$ok} {
    puts [format "pass  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

lassign [box_um $die]  die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Locked layers
# -----------------------------------------------------------------------------
set limits [open $repo_dir/signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits_text -> limit_layer
regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} $limits_text -> limit_supply_layer

result [expr {$max_signal_layer eq $limit_layer}] routing_layer \
  "flow routes to $max_signal_layer, limit $limit_layer"
result [expr {$supply_pin_layer eq $limit_supply_layer}] supply_layer \
  "supply pins on $supply_pin_layer, limit $limit_supply_layer"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] signal pins above $limit_layer [lrange $high_pins 0 4]"
result [expr {$supply_layers eq [list $limit_supply_layer]}] supply_pins \
  "supply pins on {$supply_layers}"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {abs($x0 - $::die_x0) < 1e-3} { return west }
  if {abs($x1 - $::die_x1) < 1e-3} { return east }
  if {abs($y1 - $::die_y1) < 1e-3} { return north }
  if {abs($y0 - $::die_y0) < 1e-3} { return south }
  return inside
}

proc wanted_side {name} {
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return $::default_side
}

if {$level eq "slice"} {
  set pin_sides    [list east $east_pins]
  set default_side west
} else {
  set pin_sides    [list west $west_pins north $north_pins east $east_pins]
  set default_side none
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[llength [$bterm getBPins]] == 0 || $side ne [wanted_side $name]} {
    lappend misplaced "$name:$side"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] of $pin_count pins off their edge [lrange $misplaced 0 4]"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]

if {$level eq "slice"} {
  lassign $utilization_limits low high
  result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core, limits %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  result [expr {abs($aspect / $core_aspect - 1.0) <= 0.02}] aspect \
    [format "die %.3f x %.3f um, width over height %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
} else {
  puts [format "info  %-24s %.1f%% of the core, die %.3f x %.3f um" utilization \
    [expr {100 * $utilization}] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------
proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# The side of a macro on which its signal pins lie, as placed.
proc pins_face {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum [expr {$sum + ($px0 + $px1) / 2.0}]
    incr count
  }
  set centre [expr {$sum / $count}]
  return [expr {$centre < ($x0 + $x1) / 2.0 ? "west" : "east"}]
}

if {$level eq "slice"} {
  set halo $macro_halo
} else {
  set halo $slice_halo
}

set keepout_hits 0
set row_hits 0
foreach macro $macros {
  set keepout [grown [box_um [$macro getBBox]] [expr {$halo - 0.01}]]
  foreach inst $cells {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      incr keepout_hits
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
      incr row_hits
    }
  }
}
result [expr {$keepout_hits == 0}] keepout "$keepout_hits cells within $halo um of a macro"
result [expr {$row_hits == 0}] keepout_rows "$row_hits rows within $halo um of a macro"

if {$level eq "slice"} {
  set short_rows 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 - $x0 < $min_row_width} {
      incr short_rows
    }
  }
  result [expr {$short_rows == 0}] row_width "$short_rows rows shorter than $min_row_width um"

  set third [expr {$core_width / 3.0}]
  foreach {pattern zone facing} [list $index_macro west west $even_macro east east $odd_macro east west] {
    set found {}
    foreach macro $macros {
      if {[string match $pattern [$macro getName]]} {
        lappend found $macro
      }
    }
    if {[llength $found] != 1} {
      result 0 macro "[llength $found] macros match $pattern"
      continue
    }
    set macro [lindex $found 0]
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0 - $core_x0}]
    set in_zone [expr {$zone eq "west" ? $centre < $third : $centre > 2 * $third}]
    set flush [expr {abs($core_y1 - $y1) < 0.05}]
    set face [pins_face $macro]
    result [expr {$in_zone && $flush && $face eq $facing}] macro \
      [format "%s %s at %.3f %.3f, centre %.0f%% across the core, wanted in the %s third, %.3f um below the north edge, pins face %s, wanted %s" \
        $pattern [$macro getOrient] $x0 $y0 [expr {100 * $centre / $core_width}] $zone \
        [expr {$core_y1 - $y1}] $face $facing]
    set placed($pattern) [list $x0 $x1]
  }
  if {[info exists placed($even_macro)] && [info exists placed($odd_macro)]} {
    set channel [expr {[lindex $placed($odd_macro) 0] - [lindex $placed($even_macro) 1]}]
    result [expr {$channel >= $min_row_width + 2 * $macro_halo}] reorder_channel \
      [format "%.3f um between the reorder macros" $channel]
  }
} else {
  set slices [find_slices]
  set column_x {}
  set worst_channel 0.0
  set order_ok 1
  set previous ""
  foreach slice $slices {
    lassign [box_um [$slice getBBox]] x0 y0 x1 y1
    lappend column_x $x0
    if {$previous ne ""} {
      set channel [expr {[lindex $previous 1] - $y1}]
      if {$channel < 0} {
        set order_ok 0
      }
      set worst_channel [expr {max($worst_channel, $channel)}]
    }
    set previous [list $y0 $y0]
    if {[$slice getOrient] ne "R0"} {
      set order_ok 0
    }
  }
  set east_gap_now [expr {$die_x1 - $x1}]
  set west_now [expr {[lindex $column_x 0] - $core_x0}]
  result [expr {[llength $slices] == 8 && [llength [lsort -unique $column_x]] == 1 && $order_ok}] slice_column \
    "[llength $slices] slices in one column, north to south in order, R0"
  result [expr {$worst_channel <= $max_channel}] slice_channels [format "widest channel %.3f um" $worst_channel]
  result [expr {$east_gap_now <= $max_east_gap}] slice_east_edge [format "slices %.3f um inside the die's east edge" $east_gap_now]
  result [expr {$west_now >= $min_west_column}] west_column \
    [format "west column %.3f um wide, at least %.1f" $west_now $min_west_column]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain is followed from scan_in[k] through buffers, inverters and lockup
# latches, from each scan flop's QN to the next SI, until scan_out[k].
proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan continuations reachable from a net: {flop inst}, {latch inst}, {port name}
# or {block inst pin}.
proc next_in_chain {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      }
    } elseif {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {[single_input_cell $inst]} {
      lappend found {*}[next_in_chain [output_of $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The clock root of a register: a port, or the register or macro pin that
# makes the clock, found back through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[single_input_cell $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [$driver getName]
    }
  }
  return none
}

set chained [dict create]
set lengths {}
set crossings_without_latch 0
set chain_faults {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "chain $k: no port scan_in\[$k\]"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last_root ""
  set latch_since_last 0
  set ending "open"
  while {1} {
    set next [next_in_chain $net 0]
    if {[llength $next] != 1} {
      set ending "[llength $next] continuations after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "block"} {
      set ending "block [$object getName]"
      break
    }
    if {$kind eq "latch"} {
      set latch_since_last 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained [$object getName]]} {
      set ending "loop at [$object getName]"
      break
    }
    dict set chained [$object getName] $k
    set root [clock_root $object]
    if {$last_root ne "" && $root ne $last_root && !$latch_since_last} {
      incr crossings_without_latch
    }
    set last_root $root
    set latch_since_last 0
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$ending ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k ends at $ending"
  }
  lappend lengths $length
}

set total [tcl::mathop::+ {*}$lengths]
set mean [expr {$total / double($scan_chains)}]
set spread 0.0
foreach length $lengths {
  if {$mean > 0} {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
}
result [expr {[llength $chain_faults] == 0}] scan_ends "$scan_chains chains [lrange $chain_faults 0 3]"
result [expr {$mean > 0 && $spread <= $chain_tolerance}] scan_balance \
  [format "lengths {%s}, %.1f%% from the mean at most" $lengths [expr {100 * $spread}]]

set unchained {}
set excluded_scan {}
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained $name]} {
    lappend unchained $name
  }
  if {[string match SDF* $master] && [matches_any $name $scan_exclude]} {
    lappend excluded_scan $name
  }
}
result [expr {[llength $unchained] == 0}] scan_coverage "[llength $unchained] scan flops on no chain [lrange $unchained 0 3]"
result [expr {[llength $excluded_scan] == 0}] scan_exclusions "[llength $excluded_scan] excluded flops made scan flops"
result [expr {$crossings_without_latch == 0}] scan_lockups "$crossings_without_latch clock changes without a lockup latch"

# Every SE pin hangs on scan_en, through buffers only.
proc driven_from_port {net port} {
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [single_input_cell [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

set loose_enables 0
set checked_nets [dict create]
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr loose_enables
    continue
  }
  set name [$net getName]
  if {![dict exists $checked_nets $name]} {
    dict set checked_nets $name [driven_from_port $net scan_en]
  }
  if {![dict get $checked_nets $name]} {
    incr loose_enables
  }
}
result [expr {$loose_enables == 0}] scan_enable "$loose_enables SE pins not on scan_en"

# At the top, chain 4 + 4s + k is chain k of slice s.
if {$level eq "top"} {
  set misrouted {}
  set index 0
  foreach slice [find_slices] {
    for {set k 0} {$k < 4} {incr k} {
      set chain [expr {4 + 4 * $index + $k}]
      set next [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
      if {$next ne [list [list block $slice "scan_in\[$k\]"]]} {
        lappend misrouted "scan_in\[$chain\]"
      }
      set next [next_in_chain [[$slice findITerm "scan_out\[$k\]"] getNet] 0]
      if {$next ne [list [list port "scan_out\[$chain\]"]]} {
        lappend misrouted "scan_out\[$chain\]"
      }
    }
    incr index
  }
  result [expr {[llength $misrouted] == 0}] slice_chains \
    "[llength $misrouted] slice chain ends off their top ports [lrange $misrouted 0 3]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
  puts "Floorplan check of $design: $failures failed"
  exit 1
}
puts "Floorplan check of $design: all passed"
exit 0
