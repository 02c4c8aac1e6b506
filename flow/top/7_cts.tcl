# =============================================================================
# 7_cts.tcl : top clock tree, setup and hold repair
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 6_detail_place

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------
# A gate with many registers heads a subtree of its own, so the tree takes its
# clock far ahead of the registers and leaves little time for its enable. A
# gate with more than clock_gate_sinks registers is therefore copied, one copy
# for each cluster of its registers, placed at the cluster's centre. The
# clusters halve the registers along the wider spread until each is small
# enough.
proc sink_clusters {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [sink_clusters [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

proc copy_clock_gates {limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] || [$iterm isClocked]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set clusters [sink_clusters $sinks $limit]
    place_at_centre $gate [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        $sink disconnect
        $sink connect $net
      }
      place_at_centre $copy $cluster
      incr copies
    }
    puts "7_cts: [$gate getName] drives [llength $sinks] registers, in [llength $clusters] gates"
  }
  puts "7_cts: $copies clock gate copies"
}

if {$clock_gate_sinks > 0} {
  copy_clock_gates $clock_gate_sinks
  global_connect
  detailed_placement
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform's clock wire value is that of thin layers; the tree runs on M5
# and above.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The register clock's registers sit behind the divider and the clock select,
# and a tree built per clock left them 700 ps behind the core clock's. The
# tree is therefore built with the select passing the core clock, as in the
# scan modes, so that the register clock's branch is balanced as a gated
# branch of the one core clock tree.
delete_generated_clock [get_clocks {csr_clk reg_clk}]
set_case_analysis 1 [get_ports scan_mode]

clock_tree_synthesis \
  -buf_list       $clock_buffers \
  -root_buf       $clock_root_buffer \
  -max_slew       $clock_max_slew \
  -max_skew       $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The divider moves to the net of the select's core clock input, so that the
# functional register clock follows the scan one by the divider's delay.
set select_net [[[$block findInst $clock_select_core_leg] findITerm A] getNet]
foreach inst [$block getInsts] {
  if {[string match $clock_divider [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $select_net
    puts "7_cts: [$inst getName] clocked from [$select_net getName]"
  }
}

# The forwarded clock leaves from a leaf of the register clock's tree, so that
# the register interface's port budgets count from the registers' own clock.
# Driven from the select, it ran 400 ps ahead of them.
set port      [$block findBTerm csr_clk]
set root_net  [$port getNet]
set leaf_net  [[[$block findInst $csr_clk_leaf_register] findITerm CLK] getNet]
$port disconnect
$root_net rename csr_clk_root
set port_net  [odb::dbNet_create $block csr_clk]
$port connect $port_net

set driver [odb::dbInst_create $block [[ord::get_db] findMaster $csr_clk_driver] csr_clk_out]
[$driver findITerm A] connect $leaf_net
[$driver findITerm Y] connect $port_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
$driver setPlacementStatus PLACED
global_connect
detailed_placement
set_dont_touch csr_clk_out
puts "7_cts: csr_clk driven from [$leaf_net getName]"

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The builder takes each clock gate and each slice clock pin as one sink of
# the core clock's tree, and leaves some of these branches off the mean. On
# R13's placement it clocked slice 2 23 ps ahead of the other slices and the
# response stores' gates up to 10 ps late, and routing widened that to 32
# and 24 ps. A branch off by more than clock_balance_limit is moved to a
# nearby tree net whose arrival makes up the difference, and an early slice
# gets a clock buffer in front of its pin. Branches are measured in the
# functional mode at the first corner, against the mean arrival of the top's
# registers that the port budgets count from.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Midway between the early and late rise of the core clock at a pin.
proc core_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock pins that a net reaches through the tree's buffers.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::clock_buffers} {
      lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [iterm_name $iterm]
    }
  }
  return $sinks
}

# Mean arrival at a net's loads.
proc load_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals {*}[core_clock_arrival [iterm_name $iterm] $::balance_corner]
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Nets of the core clock's tree above the gates, which the builder names
# clknet_*_core_clk, with the place of their driver.
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[string match clknet_*_core_clk [$net getName]] && $driver ne "NULL"} {
      lappend nets [list $net {*}[iterm_place $driver]]
      set ::net_arrival($net) [load_arrival $net]
    }
  }
  return $nets
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Buffers left driving nothing are removed, up the tree.
proc prune_tree_net {net} {
  if {[load_count $net] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
    return
  }
  set inst  [$driver getInst]
  set input [[$inst findITerm A] getNet]
  puts "7_cts: [$inst getName] drives nothing and is removed"
  set ::balance_nets [lsearch -all -inline -not -exact -index 0 $::balance_nets $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  prune_tree_net $input
}

# Moves a clock pin that is off by the given time to a tree net within reach
# whose arrival makes up at least half of it. Nets are tried nearest arrival
# first, and a move is kept only if the pin then lands nearer.
proc move_clock_pin {iterm offset} {
  set name    [iterm_name $iterm]
  set arrival [core_clock_arrival $name $::balance_corner]
  set want    [expr {$arrival - $offset}]
  set old_net [$iterm getNet]
  lassign [iterm_place $iterm] x y
  set candidates {}
  foreach entry $::balance_nets {
    lassign $entry net net_x net_y
    set net_arrival $::net_arrival($net)
    if {$net eq $old_net || $net_arrival eq "" || [load_count $net] >= $::clock_balance_fanout ||
        abs($net_x - $x) + abs($net_y - $y) > $::clock_balance_reach} {
      continue
    }
    set miss [expr {abs($net_arrival - $want)}]
    if {$miss < abs($offset) / 2.0} {
      lappend candidates [list $net $miss]
    }
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set net [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set moved [expr {[core_clock_arrival $name $::balance_corner] - $arrival}]
    if {abs($offset + $moved) < abs($offset) - 1.0} {
      puts [format "7_cts: %s moved from %s to %s, %+.1f ps against %+.1f off" \
              $name [$old_net getName] [$net getName] $moved $offset]
      set ::net_arrival($net) [load_arrival $net]
      set ::net_arrival($old_net) [load_arrival $old_net]
      prune_tree_net $old_net
      return
    }
    $iterm disconnect
    $iterm connect $old_net
    estimate_parasitics -placement
  }
  puts [format "7_cts: %s stays %+.1f ps off" $name $offset]
}

set balance_corner [lindex $stage_corners 0]
set balance_mean   [mean_clock_arrival core_clk $balance_corner]
set balance_nets   [tree_nets]

# Gates on the core clock, by the mean arrival at their registers. The gates
# are listed first, because a move can remove tree buffers.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set clock_pin [$inst findITerm CLK]
  if {![string match clknet_*_core_clk [[$clock_pin getNet] getName]]} {
    continue
  }
  set arrivals {}
  foreach pin [branch_sinks [[$inst findITerm GCLK] getNet]] {
    lappend arrivals {*}[core_clock_arrival $pin $balance_corner]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $balance_mean}]
  if {abs($offset) > $clock_balance_limit} {
    move_clock_pin $clock_pin $offset
  }
}

# Slices, against the median slice at each corner. A buffer is the least
# delay that can be added, so it is tried at each size and kept only where
# it lands nearer the median at both corners.
proc slice_miss {pin} {
  set miss 0.0
  foreach corner $::stage_corners {
    set off [expr {[core_clock_arrival $pin $corner] - [dict get $::slice_median $corner]}]
    set miss [expr {abs($off) > abs($miss) ? $off : $miss}]
  }
  return $miss
}

set slice_median [dict create]
foreach corner $stage_corners {
  set arrivals [lsort -real [lmap slice [find_slices] {core_clock_arrival [$slice getName]/core_clk $corner}]]
  set middle   [expr {[llength $arrivals] / 2}]
  dict set slice_median $corner [expr {([lindex $arrivals $middle] + [lindex $arrivals end-$middle]) / 2.0}]
}
foreach slice [find_slices] {
  set clock_pin [$slice findITerm core_clk]
  set pin  [$slice getName]/core_clk
  set miss [slice_miss $pin]
  if {abs($miss) <= $clock_balance_limit} {
    continue
  }
  if {$miss > 0} {
    move_clock_pin $clock_pin $miss
    continue
  }
  set input_net [$clock_pin getNet]
  lassign [iterm_place $clock_pin] x y
  set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [list $pin] \
                -location [list [expr {$x - 2.0}] $y] -buffer_name slice_clock_delay -net_name slice_clock_delay]
  set buffer_name [get_full_name $buffer]
  set best_cell {}
  set best_miss $miss
  foreach cell $clock_buffers {
    replace_cell $buffer_name $cell
    estimate_parasitics -placement
    set cell_miss [slice_miss $pin]
    if {abs($cell_miss) < abs($best_miss)} {
      set best_cell $cell
      set best_miss $cell_miss
    }
  }
  if {[llength $best_cell] == 0} {
    set inst [$block findInst $buffer_name]
    set output_net [$clock_pin getNet]
    odb::dbInst_destroy $inst
    $clock_pin disconnect
    $clock_pin connect $input_net
    odb::dbNet_destroy $output_net
    puts [format "7_cts: %s stays %+.1f ps off the slices' median, a buffer overshoots" $pin $miss]
  } else {
    replace_cell $buffer_name $best_cell
    puts [format "7_cts: %s gets %s, %+.1f ps off the slices' median, was %+.1f" $pin $best_cell $best_miss $miss]
  }
}

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once it stands.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > $results/7_cts_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold_all_modes $hold_margin

# Capture mode times setup at the scan clock, so its hold pass is free to
# delay functional paths, and at global route it left the bank inputs 150 ps
# short. Setup is repaired again in the functional mode, which kept hold met
# in both modes.
repair_timing -setup -setup_margin $setup_margin
release_repair_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_worst_slack -min -digits 1 >> $results/7_cts.rpt
save_stage 7_cts
