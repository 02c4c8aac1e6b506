# ============================================================================
# flat_session.tcl : both levels linked flat, one mode and corner
# ============================================================================
# Sourced by the flat checks' own scripts in sta, with the environment that
# checks/flat_common.sh sets.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_SESSION_DIR)
set failed  0

proc fail {message} {
  puts "FLAT-ERROR: $message"
  set ::failed 1
}

set start [clock seconds]
proc stamp {step} {
  puts "FLAT-INFO: $step after [expr {[clock seconds] - $::start}] s"
  flush stdout
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# The slice is linked as a module from its own netlist, never by its Liberty
# view, so that its registers are timed directly.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design igu_top

set slices {}
foreach cell [get_cells -filter "ref_name == igu_slice" *] {
  if {[get_property $cell is_hierarchical]} {
    lappend slices [get_full_name $cell]
  } else {
    fail "[get_full_name $cell] is linked as a leaf cell, not as the slice's netlist"
  }
}
set slices [lsort -dictionary $slices]
stamp linked
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances linked, 8 expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The extraction writes '|' as the divider where a flat name holds a slash,
# so each file is read with its own divider.
proc read_parasitics {file args} {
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

read_parasitics $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_parasitics $::env(FLAT_SLICE_SPEF) -path $slice
}
stamp "parasitics read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC gives the clocks, modes and port budgets. Its port budgets
# then count from the mean arrival over the registers of both levels.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set ::SDC_MODE $mode

# At the top the slice is a timed block, so the top's SDC leaves out what
# only the slice's own SDC sets: the macro's derate and the BIST select.

# The macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

read_sdc $::env(FLAT_TOP_SDC)
stamp "constraints read"

if {$mode eq "mbist"} {
  # The collars select the BIST inputs, from the second register of the
  # command bus inside each slice, whose cell drives the inverted value.
  foreach slice $slices {
    set select [get_pins -quiet "$slice/bist_en\$*/QN"]
    if {[llength $select] == 0} {
      fail "no BIST select register in $slice"
    }
    set_case_analysis 0 $select
  }
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}
stamp "mode set"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
stamp "annotation reported"

# Only a driver without loads, such as an unused input or a spare adder
# output, may lack parasitics.
set channel [open $out_dir/annotation.rpt]
set unannotated [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
foreach name $unannotated {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  # An unread input port has no net at all.
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    if {[info exists ::env(FLAT_ESTIMATED_WIRES)]} {
      incr ::estimate_gaps
    } else {
      fail "$name drives [llength $loads] pins without parasitics"
    }
  }
}

# The placer's wire estimate leaves out clock, tie and some repair nets, which
# are then timed without wire. Only a judgement before routing takes it.
if {[info exists ::env(FLAT_ESTIMATED_WIRES)]} {
  puts "FLAT-ESTIMATE: [expr {[info exists ::estimate_gaps] ? $::estimate_gaps : 0}] drivers timed without wire"
}
