# =============================================================================
# settings.tcl : slice floorplan, grid, scan and placement settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Cells (counted as their scan twins) and macros over the core, on the final
# layout. Taps, port buffers, the clock tree and repair grew the cell area by
# 13.5% from synthesis to the routed slice (record R08), so the core is sized
# for the grown area.
set core_utilization       0.54
set cell_growth            1.135
set core_aspect            2.0
set die_margin             1.08

# The die goal of the sign-off limits (at most 7,500 um2). Rows come off in
# pairs until the die fits it; at 218 rows the die is 122.04 x 61.02 um
# (7,447 um2) and the grown utilization 54.4%.
set max_die_area           7500.0

# The placed slice holds about 51%, and the tree and hold repair bring the
# routed one to 54%.
set utilization_limits     {0.50 0.56}

set macro_halo             2.0
set macro_pin_keepout      0.12
set min_row_width          14.0
set index_macro            *u_collar_idx*
set even_macro             *u_collar_even*
set odd_macro              *u_collar_odd*

# The reorder channel holds rows of at least min_row_width between the halos.
set reorder_channel        19.44

# Macro origins go on the 48 nm pitch of M4 and M5 so that the pins meet tracks.
set macro_grid             0.048

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set east_pins              {elem_*}
set pin_layers             {M4 M6}

# -----------------------------------------------------------------------------
# Layers and grid
# -----------------------------------------------------------------------------
set min_signal_layer       M2
set max_signal_layer       M6
set min_clock_layer        M4
set supply_pin_layer       M6
set tap_distance           25

# M5 strap pairs (VSS then VDD) cross the macros' M4 supply bars. A macro is
# 8.36 um wide, so at a 5.4 um pitch it meets one pair or two, depending on
# where it stands; the floorplan moves each macro west until two pairs cross
# it. With one pair the even reorder bank dropped 0.97% against 0.8%.
set m5_strap_width         0.12
set m5_strap_spacing       0.072
set m5_strap_pitch         5.4
set m5_strap_offset        0.3
set macro_strap_pairs      2

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------
set scan_chains            4
set scan_exclude           {}
set chain_tolerance        0.05
set place_density          0.62

# -----------------------------------------------------------------------------
# Pin placement
# -----------------------------------------------------------------------------
proc place_slice_pins {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]

  # Element pins stay below the east reorder macro and its halo.
  set east_top [expr {[$core yMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $::odd_macro [$inst getName]]} {
      set east_top [expr {[[$inst getBBox] yMin] / double($dbu) - $::macro_halo}]
    }
  }
  set east_bottom [expr {[$core yMin] / double($dbu)}]

  set east {}
  set west {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side west
    foreach pattern $::east_pins {
      if {[string match $pattern $name]} {
        set side east
      }
    }
    lappend $side $name
  }

  clear_io_pin_constraints
  set_io_pin_constraint -pin_names $east -region right:$east_bottom-$east_top
  set_io_pin_constraint -pin_names $west -region left:*
  place_pins -hor_layers $::pin_layers -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The kit's clock-pin slew limit is 60 ps at the typical corner, so the tree
# aims at 45 ps at the slow one.
set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_max_slew         45
set clock_max_skew         25
set clock_cluster_size     24
set setup_margin           10
set hold_margin            10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment       0.25

# Detailed routing stops after this many seconds with its violations left,
# which the wiring check of the final stage then reports.
set route_time_limit       1200
set fill_cells             {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                            FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set cell_gds               [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
