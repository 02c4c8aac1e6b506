# =============================================================================
# settings.tcl : top floorplan, grid, scan and placement settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set die_margin             1.08
set min_west_column        40.0
set west_column_width      ""
set column_utilization     0.20
set north_band             24.3
set slice_channel          10.8
set max_channel            12.0
set east_gap               3.24
set max_east_gap           6.0
set slice_halo             1.08
set slice_master           igu_slice

# Slice origins go on the 192 nm grid common to the M4 to M7 tracks, so the
# slices' pins and straps meet the top's tracks.
set macro_grid             0.192

# The CSR's reset synchronizer, the TAP and the BIST controller are held to the
# north band beside their ports. The descriptor registers are left to the
# placer, which puts each slice's registers beside it in the west column, so
# that only the register bus, not every descriptor bit, runs down the column.
set north_band_cells       {u_csr.u_rst_sync.* u_tap.* u_mbist_ctrl.*}

# The TAP and the BIST controller are held to the band's west end, above the
# west column, beside the TAP pins and where the command bus leaves for the
# slices' collars.
set test_corner_cells      {u_tap.* u_mbist_ctrl.*}
set test_corner_density    0.25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# West pins enter the column within west_pin_span of its mid-height.
set west_pins              {bank_* idx_* core_clk core_rst_n}
set north_pins             {csr_* tap_* scan_*}
set east_pins              {elem_*}
set west_pin_span          300.0
set horizontal_pin_layers  {M4 M6}
set vertical_pin_layers    {M5 M7}

# -----------------------------------------------------------------------------
# Layers and grid
# -----------------------------------------------------------------------------
set min_signal_layer       M2
set max_signal_layer       M7
set min_clock_layer        M4
set supply_pin_layer       M9
set tap_distance           25
set bump_pitch             50.0

# Bumps sit on a bump_pitch grid for each net, VSS first at bump_offset from
# the core's corner and VDD half a pitch further on both axes. Each lands on
# bump_straps M9 straps of its own net under its 16 um pad. The grid
# generator drops a strap closer than bump_strap_gap to one of its own net,
# while M8 alternates the nets at the kit's 1 um spacing of wide straps.
set bump_offset            12.5
set bump_straps            5
set bump_pad               16.0
set bump_strap_gap         2.4
set m7_strap_width         0.544
set m7_strap_spacing       0.32
set m7_strap_pitch         10.8
set m7_pin_margin          0.1
set slice_supply_layer     M6
set supply_strap_width     1.6
set supply_strap_spacing   1.0

proc bump_strap_center {strap} {
  set step [expr {$::supply_strap_width + $::bump_strap_gap}]
  return [expr {$::bump_offset + ($strap - ($::bump_straps - 1) / 2.0) * $step}]
}

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------
# The TAP, the reset synchronizers and the clock divider stay off the chains.
set scan_chains            4
set scan_exclude           {*u_tap* *rst_sync* *u_clk_div*}
set clock_select_cells     {u_clk_div.u_clk_mux.*}
set clock_select_core_leg  u_clk_div.u_clk_mux.u_leg1
set clock_divider          {u_clk_div.divide_q*}
set csr_clk_leaf_register  {u_csr.arready_q$_SDFFE_PP0P_}
set csr_clk_driver         BUFx4_ASAP7_75t_L
set chain_tolerance        0.05
set place_density          0.55
set case_analysis_ports    {scan_in* scan_en scan_mode}

# -----------------------------------------------------------------------------
# Slices and pins
# -----------------------------------------------------------------------------
# Slices are returned north to south, slice 0 first, by the number in the
# instance name.
proc find_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
      lappend slices [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

# Repair buffers join the group of the cell that they were put beside, but
# only the north band's own cells belong in its regions.
proc release_repair_cells {} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      set own 0
      foreach pattern $::north_band_cells {
        if {[string match $pattern [$inst getName]]} {
          set own 1
        }
      }
      if {!$own} {
        $group removeInst $inst
      }
    }
  }
}

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# A speed grade places every signal pin where release 1.1 has it, from a
# table of name, layer and rectangle (um).
set pin_table              ""

proc place_pins_from_table {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set table [open $::pin_table]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "place_pins_from_table: no pin $name in the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $table
  set signal_pins [llength [pins_matching *]]
  if {$placed != $signal_pins} {
    error "place_pins_from_table: $placed pins in $::pin_table, $signal_pins signal pins in the design"
  }
  puts "Pins: $placed placed from $::pin_table"
}

proc place_top_pins {} {
  if {$::pin_table ne ""} {
    place_pins_from_table
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  clear_io_pin_constraints

  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set low    [expr {$middle - $::west_pin_span / 2.0}]
  set high   [expr {$middle + $::west_pin_span / 2.0}]
  set_io_pin_constraint -pin_names [pins_matching $::west_pins] -region left:$low-$high
  set_io_pin_constraint -pin_names [pins_matching $::north_pins] -region top:*

  # Each element stream leaves beside its own slice: bit b of a bus of width w
  # belongs to stream b * slices / w.
  set buses [dict create]
  foreach name [pins_matching $::east_pins] {
    regexp {^(.*?)(\[([0-9]+)\])?$} $name -> bus - bit
    dict lappend buses $bus [list $name [expr {$bit eq "" ? 0 : $bit}]]
  }
  set slices [find_slices]
  set streams [dict create]
  dict for {bus bits} $buses {
    set width [llength $bits]
    foreach entry $bits {
      lassign $entry name bit
      dict lappend streams [expr {$bit * [llength $slices] / $width}] $name
    }
  }
  foreach slice $slices index [lsort -integer [dict keys $streams]] {
    set box  [$slice getBBox]
    set low  [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    set_io_pin_constraint -pin_names [dict get $streams $index] -region right:$low-$high
  }

  place_pins -hor_layers $::horizontal_pin_layers -ver_layers $::vertical_pin_layers \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The kit's clock-pin slew limit is 60 ps at the typical corner, so the tree
# aims at 45 ps at the slow one. The slices' clock pins are balanced against
# the top's registers by the insertion delay that their views give.
set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_max_slew         45
set clock_max_skew         30
set clock_cluster_size     24
# Clock gates and slice clock pins further than clock_balance_limit (ps) from
# the registers' mean arrival move to a tree net within clock_balance_reach
# (um) that has fewer than clock_balance_fanout loads.
set clock_balance_limit    8.0
# Clock gates with more registers than this are copied before the tree, one
# copy for each cluster of their registers (0 copies none).
set clock_gate_sinks       0
set clock_balance_reach    30.0
set clock_balance_fanout   32
set setup_margin           10
set hold_margin            8

# Routed wires added up to 70 ps to the slowest slews at global route.
set slew_margin            20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment       0.25

# Detailed routing stops after this many seconds with its violations left,
# which the wiring check of the final stage then reports.
set route_time_limit       1800
set routed_repair          1
set routed_hold_margin     8
set routed_reference_extracted 0
set routed_capture_skip_hold 0
set routed_last_all_gains  0

# The ECO on the routed database holds every net, the scan controls included,
# to the kit's Liberty slew limit less a margin.
set max_slew_ps            320
set eco_slew_margin        20

# Hold repaired once more on the ECO's full extraction, with the start cells
# locked and held, and only the new cells' nets routed again (0 skips it).
set eco_hold_margin        0

# Capture-mode hold mended on the ECO's full extraction by a delay buffer in
# front of each end short of this margin (0 skips it)
set eco_capture_hold_margin 0
set eco_capture_hold_cell  BUFx2_ASAP7_75t_R

# Cells given another master on the routed database, as pairs of an
# instance and its new cell; their nets are routed again
set eco_cell_swaps         {}
set fill_cells             {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                            FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set cell_gds               [concat \
  [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}] \
  [list $::env(SLICE_VIEWS)/final.gds]]

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
