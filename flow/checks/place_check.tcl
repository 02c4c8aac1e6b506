# =============================================================================
# place_check.tcl : constraint, macro and supply checks of a placed stage
# =============================================================================
# Sourced at the end of a placement stage, after load_stage. The stage stops
# with an error on any fault, so that it writes no database.

set check_block [ord::get_db_block]
set check_dbu   [$check_block getDbUnitsPerMicron]
set check_faults {}

proc check_fault {message} {
  puts "place_check: $message"
  lappend ::check_faults $message
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------
# load_stage logs the SDC as read. An object that is not found only warns, and
# the command then constrains nothing or less than was meant.
set sdc_log [open $results/sdc_read.log]
foreach line [split [read $sdc_log] \n] {
  if {[regexp {STA-[0-9]+\].*(not found|does nothing)} $line]} {
    check_fault "SDC: $line"
  }
}
close $sdc_log

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
# Until the chains are stitched every scan input is left open, so open scan
# inputs are passed over in a stage that runs before stitching. An output
# that carries a forwarded clock has no data check.
set setup_report $results/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report

set endpoints {}
set setup_file [open $setup_report]
foreach line [split [read $setup_file] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    lappend endpoints $pin_name
  }
}
close $setup_file

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set unstitched 0
set forwarded  0
foreach pin_name $endpoints {
  if {$pin_name in $clock_sources} {
    incr forwarded
    continue
  }
  if {!$chains_stitched && [regexp {/(SI|scan_in\[[0-9]+\])$} $pin_name]} {
    set iterm [$check_block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  check_fault "unconstrained endpoint $pin_name"
}
puts "place_check: [llength $endpoints] endpoints reported unconstrained, of which $unstitched open scan inputs and $forwarded forwarded clocks are passed over"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Every macro is placed inside the core, with its corner on the level's macro
# grid (macro_grid, a multiple of the manufacturing grid), and overlaps no
# other.
set core       [$check_block getCoreArea]
set grid       [expr {round($macro_grid * $check_dbu)}]
set manufacture [[ord::get_db_tech] getManufacturingGrid]
if {$manufacture > 0 && $grid % $manufacture != 0} {
  check_fault "macro grid $macro_grid is off the manufacturing grid"
}
set macro_insts {}
foreach inst [$check_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

foreach inst $macro_insts {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    check_fault "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  set box_text [format "(%.3f %.3f %.3f %.3f)" \
    [expr {[$box xMin] / double($check_dbu)}] [expr {[$box yMin] / double($check_dbu)}] \
    [expr {[$box xMax] / double($check_dbu)}] [expr {[$box yMax] / double($check_dbu)}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fault "macro $name at $box_text lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    check_fault "macro $name at $box_text is off the $macro_grid um grid"
  }
}

foreach first $macro_insts {
  set a [$first getBBox]
  foreach second [lrange $macro_insts [expr {[lsearch -exact $macro_insts $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check_fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "place_check: [llength $macro_insts] macros checked"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS after global_connect.
set supply_nets {POWER VDD GROUND VSS}
set supply_pins 0
foreach inst [$check_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [dict get $supply_nets $type]
    if {$net eq "NULL"} {
      check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $wanted} {
      check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
    }
  }
}
puts "place_check: $supply_pins supply pins checked"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $check_faults] > 0} {
  error "place_check: [llength $check_faults] faults"
}
puts "place_check: passed"
