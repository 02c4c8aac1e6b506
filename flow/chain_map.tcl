# =============================================================================
# chain_map.tcl : scan chain map traced in a final layout
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set layout   $::env(CHAIN_LAYOUT)
set map_file $::env(CHAIN_MAP)

read_libraries
read_db $layout
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set chain_faults {}

proc chain_fault {message} {
  puts "chain_map: $message"
  lappend ::chain_faults $message
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
# A net driven by an input port gives {port BTERM}, one driven by a cell or
# block pin gives {pin ITERM}.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    return [list none [llength $drivers]]
  }
  return [lindex $drivers 0]
}

proc repeater_input {master} {
  switch -glob $master {
    BUF* - HB*    { return {A 0} }
    INV* - CKINV* { return {A 1} }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Domains are the timer's clocks in the functional mode. The edge is the
# cell's own edge, turned over by each inverter between the clock's source
# and the clock pin.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [plain [get_full_name $source]]
  }
}

set clock_roots [dict create]

proc clock_root {net} {
  set start $net
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set inversions 0
  set root ""
  for {set depth 0} {$depth < 64 && $root eq ""} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set root [$driver getName]
      break
    }
    if {$kind ne "pin"} {
      set root "undriven [plain [$net getName]]"
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [plain "[$inst getName]/[[$driver getMTerm] getName]"]
    if {$pin in $::clock_sources} {
      set root $pin
      break
    }
    set through [repeater_input $master]
    if {[string match ICG* $master]} {
      set through {CLK 0}
    }
    if {$through eq ""} {
      set root "unexpected $master at $pin"
      break
    }
    lassign $through input inverting
    incr inversions $inverting
    set net [[$inst findITerm $input] getNet]
  }
  dict set ::clock_roots $start [list $root [expr {$inversions % 2}]]
  return [list $root [expr {$inversions % 2}]]
}

proc clock_name {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
}

# Rising-edge flops and high-transparent latches take {rise}, the others
# {fall}; a lockup latch is given the edge at which it opens.
proc element_clock {inst clock_pin own_edge} {
  set name [$inst getName]
  lassign [clock_root [[$inst findITerm $clock_pin] getNet]] root inverted
  if {$root ni $::clock_sources} {
    chain_fault "[plain $name]: clock path ends at $root"
  }
  set edge $own_edge
  if {$inverted} {
    set edge [expr {$own_edge eq "rise" ? "fall" : "rise"}]
  }
  return [list [clock_name $name/$clock_pin] $edge]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
set enable_roots [dict create]

proc enable_source {net} {
  set start $net
  if {[dict exists $::enable_roots $start]} {
    return [dict get $::enable_roots $start]
  }
  set inversions 0
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set source [$driver getName]
    } elseif {$kind eq "pin"} {
      set through [repeater_input [[[$driver getInst] getMaster] getName]]
      if {$through eq ""} {
        set source [plain [[$driver getInst] getName]]
      } else {
        incr inversions [lindex $through 1]
        set net [[[$driver getInst] findITerm [lindex $through 0]] getNet]
      }
    } else {
      set source undriven
    }
  }
  if {$inversions % 2} {
    set source "inverted $source"
  }
  dict set ::enable_roots $start $source
  return $source
}

# -----------------------------------------------------------------------------
# Slice chains
# -----------------------------------------------------------------------------
# The top reaches each slice chain through the slice's pins, so its length,
# lockups, inversion and clocks come from the slice's own map.
set slice_chains [dict create]
if {[info exists ::env(CHAIN_SLICE_MAP)] && $::env(CHAIN_SLICE_MAP) ne ""} {
  set slice_map [open $::env(CHAIN_SLICE_MAP)]
  foreach line [split [read $slice_map] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} {
      dict set slice_chains [lindex $fields 1] [lrange $fields 4 8]
    }
  }
  close $slice_map
}

# -----------------------------------------------------------------------------
# Chains, traced from each scan output back to its scan input
# -----------------------------------------------------------------------------
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set out_name "scan_out\[$chain\]"
  set bterm [$block findBTerm $out_name]
  if {$bterm eq "NULL"} {
    chain_fault "no port $out_name"
    return {{} 0 0}
  }
  set net [$bterm getNet]
  set elements {}
  set repeaters 0
  set inversions 0
  set visited [dict create]
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set in_name [$driver getName]
      if {$in_name ne "scan_in\[$chain\]"} {
        chain_fault "chain $chain starts at port $in_name"
      }
      break
    }
    if {$kind ne "pin"} {
      chain_fault "chain $chain: net [plain [$net getName]] has $driver drivers"
      return {{} 0 0}
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set pin    [[$driver getMTerm] getName]
    if {[dict exists $visited $inst]} {
      chain_fault "chain $chain loops at [plain [$inst getName]]"
      return {{} 0 0}
    }
    dict set visited $inst 1
    if {[string match SDF* $cell]} {
      if {$pin ne "QN" && $pin ne "Q"} {
        chain_fault "chain $chain leaves [plain [$inst getName]] at $pin"
      }
      incr inversions [expr {$pin eq "QN"}]
      lappend elements [list flop $inst SI>$pin]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match {D[HL]L*} $cell]} {
      lappend elements [list lockup $inst D>$pin]
      set net [[$inst findITerm D] getNet]
    } elseif {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> slice_chain]} {
      lappend elements [list slice $inst "scan_in\[$slice_chain\]>$pin" $slice_chain]
      set net [[$inst findITerm "scan_in\[$slice_chain\]"] getNet]
    } elseif {[repeater_input $cell] ne ""} {
      lassign [repeater_input $cell] input inverting
      incr repeaters
      incr inversions $inverting
      set net [[$inst findITerm $input] getNet]
    } else {
      chain_fault "chain $chain: [plain [$inst getName]] ($cell) drives the chain"
      return {{} 0 0}
    }
  }
  return [list [lreverse $elements] $inversions $repeaters]
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

set chain_rows   {}
set element_rows {}
set chained      [dict create]
set flop_total   0
set lockup_total 0
set enable_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] elements inversions repeaters
  set flops     0
  set lockups   0
  set clocks    {}
  set edges     {}
  set position  0
  foreach element $elements {
    lassign $element kind inst pins slice_chain
    set name [plain [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {$kind eq "flop"} {
      incr flops
      dict incr chained $inst
      set own_edge [expr {[string match SDFL* $cell] ? "fall" : "rise"}]
      lassign [element_clock $inst CLK $own_edge] clock edge
      set enable [enable_source [[$inst findITerm SE] getNet]]
      if {$enable ne "scan_en"} {
        incr enable_faults
        if {$enable_faults <= 10} {
          chain_fault "$name: SE from $enable"
        }
      }
    } elseif {$kind eq "lockup"} {
      incr lockups
      set own_edge [expr {[string match DHL* $cell] ? "rise" : "fall"}]
      lassign [element_clock $inst CLK $own_edge] clock edge
    } else {
      if {![dict exists $slice_chains $slice_chain]} {
        chain_fault "chain $chain: no slice map row for slice chain $slice_chain"
        set slice_row {0 0 0 none none}
      } else {
        set slice_row [dict get $slice_chains $slice_chain]
      }
      lassign $slice_row slice_flops slice_lockups slice_inverting slice_clocks slice_edges
      incr flops $slice_flops
      incr lockups $slice_lockups
      incr inversions $slice_inverting
      lassign [clock_root [[$inst findITerm core_clk] getNet]] root inverted
      if {$root ni $clock_sources} {
        chain_fault "$name/core_clk: clock path ends at $root"
      }
      set clock [clock_name [$inst getName]/core_clk]
      set edge $slice_edges
      if {$inverted} {
        set edge [string map {rise fall fall rise} $slice_edges]
      }
      set enable [enable_source [[$inst findITerm scan_en] getNet]]
      if {$enable ne "scan_en"} {
        chain_fault "$name/scan_en from $enable"
      }
    }
    if {$kind ne "lockup" && $clock ni $clocks} {
      lappend clocks $clock
    }
    if {$kind ne "lockup" && $edge ni $edges} {
      lappend edges $edge
    }
    lappend element_rows [join [list element $chain $position $kind $name $cell $clock $edge $pins] \t]
    incr position
  }
  incr flop_total $flops
  incr lockup_total $lockups
  lappend chain_rows [join [list chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
                              $flops $lockups [expr {$inversions % 2}] \
                              [join $clocks ,] [join $edges ,] $repeaters] \t]
  puts "chain_map: chain $chain, $flops flops, $lockups lockup latches, $repeaters repeaters"
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Capture must follow each gate's functional enable, so the test enable (SE)
# of every clock gate comes from scan_en and never from scan_mode. The gates
# are the cells that the libraries mark as integrated clock gates.
set gate_masters [dict create]
foreach lib_cell [get_lib_cells -quiet -filter "is_clock_gate==1" */*] {
  dict set gate_masters [get_name $lib_cell] 1
}
if {[dict size $gate_masters] == 0} {
  chain_fault "the libraries mark no cell as a clock gate"
}

set gate_total  0
set gate_faults 0
foreach inst [$block getInsts] {
  if {![dict exists $gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_total
  set test_pin [$inst findITerm SE]
  if {$test_pin eq "NULL"} {
    set enable "nothing, no SE pin"
  } else {
    set enable [enable_source [$test_pin getNet]]
  }
  if {$enable ne "scan_en"} {
    incr gate_faults
    if {$gate_faults <= 10} {
      chain_fault "clock gate [plain [$inst getName]]: SE from $enable"
    }
  }
}
if {$gate_faults > 10} {
  chain_fault "[expr {$gate_faults - 10}] more clock gates with SE not from scan_en"
}
set gate_count [expr {$gate_total - $gate_faults}]
puts "chain_map: $gate_count of $gate_total clock gates take their test enable from scan_en"

# -----------------------------------------------------------------------------
# Scan flops on no chain or on two
# -----------------------------------------------------------------------------
set scan_flops 0
set unchained  {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      lappend unchained [plain [$inst getName]]
    } elseif {[dict get $chained $inst] > 1} {
      chain_fault "[plain [$inst getName]] is on [dict get $chained $inst] chains"
    }
  }
}
if {[llength $unchained] > 0} {
  chain_fault "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
}
if {$enable_faults > 10} {
  chain_fault "[expr {$enable_faults - 10}] more scan flops with SE not from scan_en"
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------
set map [open $map_file w]
puts $map "# Generated by flow/chain_map.tcl from $layout (design $design). Do not edit: make chain-maps writes it."
puts $map "# chain rows: chain, scan input, scan output, length in flops, lockup latches, inverting, clocks and edges of the flops, repeaters"
puts $map "# element rows: chain, position from the scan input, kind, instance, cell, clock, edge, scan pins"
puts $map "# clock gates with their test enable from scan_en: $gate_count of $gate_total"
puts $map [join $chain_rows \n]
puts $map [join $element_rows \n]
close $map

puts "chain_map: $chain_count chains, $flop_total flops, $lockup_total lockup latches, $scan_flops scan flops\
      in the layout, [llength $chain_faults] faults"

# -----------------------------------------------------------------------------
# Against the flow's own list
# -----------------------------------------------------------------------------
# The stitch stage lists each chain as it made it, before the clock tree and
# repair. Differences are reported here and do not fail the map.
set flow_list [file join [file dirname $layout] scan_chains.tsv]
if {[file exists $flow_list]} {
  set listed [dict create]
  set list_file [open $flow_list]
  foreach line [split [read $list_file] \n] {
    lassign [split $line \t] chain position name clock
    if {$name ne ""} {
      dict lappend listed $chain [list [plain $name] $clock]
    }
  }
  close $list_file
  set traced [dict create]
  foreach row $element_rows {
    lassign [split $row \t] - chain position kind name cell clock
    if {$kind eq "lockup"} {
      set clock lockup
    }
    dict lappend traced $chain [list $name $clock]
  }
  set differences 0
  foreach chain [lsort -integer [dict keys $listed]] {
    set expected [dict get $listed $chain]
    set found {}
    if {[dict exists $traced $chain]} {
      set found [dict get $traced $chain]
    }
    if {$expected eq $found} {
      puts "chain_map: chain $chain as in $flow_list, [llength $found] entries"
      continue
    }
    incr differences
    set length [expr {min([llength $expected], [llength $found])}]
    for {set k 0} {$k < $length && [lindex $expected $k] eq [lindex $found $k]} {incr k} {}
    puts "chain_map: chain $chain differs from $flow_list at entry $k:\
          listed [join [lindex $expected $k]], traced [join [lindex $found $k]];\
          [llength $expected] listed, [llength $found] traced"
  }
  puts "chain_map: $differences chains differ from $flow_list"
}

if {[llength $chain_faults] > 0} {
  error "chain_map: [llength $chain_faults] faults in $layout"
}
