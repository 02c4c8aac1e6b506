# =============================================================================
# scan.tcl : scan flop swap and placement-ordered chains
# =============================================================================

# DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L; falling-edge flops alike.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive vt]} {
    return SDF${edge}${drive}${vt}
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The kit's scan flops have other pins than the plain ones, so each flop is
# rebuilt in place under its own name rather than given a new master.
proc swap_scan_flops {exclude} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]

  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $scan_flop
    }
    if {[$inst isPlaced]} {
      $scan_flop setOrient [$inst getOrient]
      $scan_flop setLocation {*}[$inst getLocation]
      $scan_flop setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "Scan swap: $swapped flops swapped, $kept kept off the chains"
  return $swapped
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of strip_width run north to south and back, west to east over the
# upper half of a band and east to west over its lower half, so that a chain
# starts and ends beside the west edge where its ports are.
proc snake_order {insts strip_width} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set by_y [lsort -real -decreasing -index 2 [lmap inst $insts {list $inst {*}[inst_center $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set ordered {}
  foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] direction {east west} {
    set strips [dict create]
    foreach entry $part {
      dict lappend strips [expr {int([lindex $entry 1] / $strip_width)}] $entry
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set downward 1
    foreach key $keys {
      set column [lsort -real -index 2 [dict get $strips $key]]
      if {$downward} {
        set column [lreverse $column]
      }
      lappend ordered {*}[lmap entry $column {lindex $entry 0}]
      set downward [expr {!$downward}]
    }
  }
  return $ordered
}

proc clock_domain {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [lsort [lmap clock $clocks {get_name $clock}]]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Chain k takes the k-th band of flops from the north, one count each to within
# one flop. Inside a chain the flops of each clock domain follow one another,
# and a lockup latch on the launching clock sits at each change of domain.
proc stitch_chains {chain_count lockup_master strip_width map_file} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Domains are read before any edit, since each edit sends the timer back to
  # find the clocks again.
  set flops {}
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[inst_center $inst]]
      dict set domain_of $inst [clock_domain $inst]
    }
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set total [llength $flops]

  set map [open $map_file w]
  set latches 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last  [expr {($k + 1) * $total / $chain_count - 1}]
    set band  [lmap entry [lrange $flops $first $last] {lindex $entry 0}]

    set domains [dict create]
    foreach inst $band {
      dict lappend domains [dict get $domain_of $inst] $inst
    }
    set chain {}
    foreach domain [lsort [dict keys $domains]] {
      lappend chain {*}[snake_order [dict get $domains $domain] [expr {$strip_width * $dbu}]]
    }

    set previous_net [port_net "scan_in\[$k\]"]
    set previous_inst ""
    set position 0
    foreach inst $chain {
      set domain [dict get $domain_of $inst]
      if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne $domain} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${k}_$latches"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [output_net $latch Q]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        puts $map "$k\t$position\t[$latch getName]\tlockup"
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      puts $map "$k\t$position\t[$inst getName]\t$domain"
      set previous_net  [output_net $inst QN]
      set previous_inst $inst
      incr position
    }
    connect_scan_out "scan_out\[$k\]" $previous_net
    puts "Scan chain $k: [llength $chain] flops"
  }
  close $map
  puts "Scan stitch: $total flops in $chain_count chains, $latches lockup latches"
}

# The RTL ties each scan output low. The port is moved to the chain's last
# net, and the tie and buffers that drove it go where nothing else needs them.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL"} {
    remove_dead_tie $old_net
  }
}

proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_tie $input
  }
}
