# ============================================================================
# clock_skew_levels.tcl : clock arrivals at every sink of both levels
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set channel [open $out_dir/clocks.tsv w]
puts $channel "clock\tperiod_ps"
foreach clock [all_clocks] {
  puts $channel "[get_name $clock]\t[get_property $clock period]"
}
close $channel

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The edge on which a register or macro captures, from its clock-to-output
# arc. Clock gates and the divider drive a clock and are no sinks.
proc active_edge {pin} {
  set active ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
        continue
      }
      if {[sta::is_clock [$edge to_pin]]} {
        set active gate
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
  }
  return $active
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  dict set sinks [get_full_name $instance] [list $pin $instance]
}

# ----------------------------------------------------------------------------
# Registers across the slice boundary
# ----------------------------------------------------------------------------
# A register talks across the boundary when a path of this mode starts or
# ends at it and passes a slice pin. Arcs that the mode holds constant are
# not followed, and the clock pin, whose fan-out ends at clock pins, is left
# out. Properties of the slice's own pins are never read, as OpenSTA fails on
# some of them for a hierarchical pin.
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] && [dict exists $::sinks [get_full_name $instance]]} {
      lappend found [get_full_name $instance]
    }
  }
  return $found
}

set boundary [dict create]
set boundary_pins 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set ends [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
    if {1 in [lmap end $ends {get_property $end is_register_clock}]} {
      continue
    }
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    set found [concat [registers_of $starts] [registers_of $ends]]
    if {[llength $found] > 0} {
      incr boundary_pins
    }
    foreach name $found {
      dict set boundary $name 1
    }
  }
}
puts "FLAT-INFO: $boundary_pins slice pins, [dict size $boundary] registers across the boundary"
stamp "boundary traced"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A sink's latency is midway between the early and late arrival of its active
# edge, counted from the clock edge that causes it. The causing edges are read
# from the paths' tags, whose own arrivals are not always up to date, and the
# arrival from the pin's properties. A sink that more than one clock or edge
# reaches has no single latency.
proc sink_latency {pin edge} {
  set causes {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
          dict set causes $clock [expr {$mark eq "^" ? "rise" : "fall"}] 1
        }
      }
      $paths finish
    }
  }
  if {[dict size $causes] != 1 || [dict size [lindex $causes 1]] != 1} {
    return [dict map {clock edges} $causes {string cat none}]
  }
  lassign $causes clock edges
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return [list $clock none]
  }
  set origin [expr {[[sta::find_clock $clock] time [lindex $edges 0]] * 1e12}]
  return [list $clock [format %.2f [expr {($early + $late) / 2.0 - $origin}]]]
}

worst_slack -max
worst_slack -min
set channel [open $out_dir/arrivals.tsv w]
puts $channel "pin\tclock\tlevel\tkind\tboundary\tarrival_ps"
dict for {name sink} $sinks {
  lassign $sink pin instance
  set edge [active_edge $pin]
  if {$edge eq "gate"} {
    continue
  }
  set level top
  regexp {^(u_slice_[0-9]+)/} $name -> level
  set kind register
  if {[get_property $instance ref_name] eq "fakeregfile_128x64"} {
    set kind macro
  }
  set latencies {}
  if {$edge ne ""} {
    set latencies [sink_latency $pin $edge]
  }
  if {[dict size $latencies] == 0} {
    set latencies {none none}
  }
  dict for {clock latency} $latencies {
    puts $channel [join [list [get_full_name $pin] $clock $level $kind [dict exists $boundary $name] $latency] \t]
  }
}
close $channel
stamp "arrivals written"

if {$failed} {
  exit 1
}
puts "FLAT-DONE"
