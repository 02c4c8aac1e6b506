# ============================================================================
# measure_session.tcl : one level's paths at one mode and corner
# ============================================================================

set level   $::env(MEASURE_LEVEL)
set mode    $::env(FLAT_MODE)
set out_dir $::env(FLAT_SESSION_DIR)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# The flat level is linked and constrained exactly as the flat checks do it.
# The slice alone takes its own netlist, parasitics and SDC, and the top alone
# takes the slice's Liberty view, as both are signed off.
proc read_parasitics_file {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$level eq "flat"} {
  source $::env(MEASURE_FLAT_SESSION)
} else {
  set failed 0
  foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
  }

  if {$level eq "slice"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design igu_slice
    read_parasitics_file $::env(FLAT_SLICE_SPEF)
    set sdc $::env(MEASURE_SLICE_SDC)
  } else {
    read_liberty $::env(MEASURE_SLICE_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design igu_top
    set slices [get_cells -filter "ref_name == igu_slice" *]
    if {[llength $slices] != 8} {
      puts "MEASURE-ERROR: [llength $slices] slice cells linked, 8 expected"
      set failed 1
    }
    foreach cell $slices {
      if {[get_property $cell is_hierarchical]} {
        puts "MEASURE-ERROR: [get_full_name $cell] is linked as a module, not as the slice's Liberty view"
        set failed 1
      }
    }
    read_parasitics_file $::env(FLAT_TOP_SPEF)
    set sdc $::env(FLAT_TOP_SDC)
  }

  set ::clock_tree_built 1
  set ::SDC_MODE $mode
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  report_parasitic_annotation > $out_dir/annotation.rpt
}

if {$failed} {
  exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [open $out_dir/figures.txt w]
puts $figures "level $level"
puts $figures "mode $mode"
puts $figures "core_period_ps [get_property [get_clocks core_clk] period]"
puts $figures "worst setup_ps [worst_slack -max]"
puts $figures "worst hold_ps [worst_slack -min]"
puts $figures "tns setup_ps [total_negative_slack -max]"
puts $figures "tns hold_ps [total_negative_slack -min]"
puts $figures "failing setup [sta::endpoint_violation_count max]"
puts $figures "failing hold [sta::endpoint_violation_count min]"
close $figures

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Every endpoint's worst path within the window above zero slack, with each
# point's pin, cell and arrival. Launch latency is read at the start
# register's clock pin, on the launching clock and edge.
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc launch_latency {pin clock edge side} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set found ""
  set rf [expr {$edge eq "^" ? "rise" : "fall"}]
  set edge_time [[sta::find_clock $clock] time $rf]
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} {
      continue
    }
    foreach vertex [$clock_pin vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
            continue
          }
          if {$name ne $clock || $mark ne $edge} {
            continue
          }
          set time [expr {[$path arrival] - $edge_time}]
          if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
          }
        }
        $paths finish
      }
    }
  }
  if {$found eq ""} {
    return none
  }
  ps $found
}

proc write_paths {check side window file} {
  set channel [open $file w]
  set count 0
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $window -sort_by_slack]
  foreach end $ends {
    set points [get_property $end points]
    set first [lindex $points 0]
    set launch_clock none
    set launch_edge ^
    regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> launch_clock launch_edge
    set capture_clock none
    if {[$end target_clk] ne "NULL"} {
      set capture_clock [get_name [$end target_clk]]
    }
    set launch none
    if {$launch_clock ne "none"} {
      set launch [launch_latency [$first pin] $launch_clock $launch_edge $side]
    }
    puts $channel [join [list path $check [ps [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      $launch_clock $capture_clock $launch [ps [$end target_clk_delay]] [ps [$end margin]] \
      [ps [$end data_arrival_time]] [ps [$end data_required_time]] [$end check_role]] \t]
    foreach point $points {
      set pin [$point pin]
      if {[$pin is_top_level_port]} {
        set cell port
        set direction port
      } else {
        set cell [get_property [$pin instance] ref_name]
        set direction [get_property $pin direction]
      }
      puts $channel [join [list point [get_full_name $pin] $cell $direction [ps [$point arrival]]] \t]
    }
    incr count
  }
  puts $channel "done\t$count"
  close $channel
}

write_paths setup max $::env(MEASURE_SETUP_WINDOW) $out_dir/setup.paths
write_paths hold min $::env(MEASURE_HOLD_WINDOW) $out_dir/hold.paths
puts "MEASURE-DONE"
