# =============================================================================
# common.tcl : kit paths, libraries and stage hand-over
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       $::env(DESIGN_NAME)
set results      $::env(RESULTS_DIR)
file mkdir $results

set_thread_count 4

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
set vt_tags {R L SL}

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $vt_tags {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]

# Stages run at the slow corner. The slice's timing views are written once a
# corner, each in a session of its own.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "common.tcl: unknown corner $corner"
}
set corner_tag [dict get $corner_tags $corner]

set stage_corners [list $corner]
if {[info exists ::env(FLOW_CORNERS)]} {
  set stage_corners $::env(FLOW_CORNERS)
}

set cell_libs {}
foreach vt $vt_tags {
  lappend cell_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# A hardened slice joins the top as its abstract and its placed timing view.
set block_lefs {}
set block_libs {}
if {[info exists ::env(SLICE_VIEWS)]} {
  lappend block_lefs $::env(SLICE_VIEWS)/igu_slice.lef
  lappend block_libs $::env(SLICE_VIEWS)/igu_slice_${corner}.lib
}

# Thin cells crowd the pins, and scan flops and clock gates are placed by the
# scan stages and synthesis only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tap_master TAPCELL_ASAP7_75t_R

# Hold repair in the functional mode may add buffers up to this share of the
# cells.
set hold_buffer_percent 20

# -----------------------------------------------------------------------------
# Stage hand-over
# -----------------------------------------------------------------------------
proc corner_libs {corner} {
  set tag [dict get $::corner_tags $corner]
  set libs {}
  foreach lib $::cell_libs {
    lappend libs [string map [list _${::corner_tag}_ _${tag}_] $lib]
  }
  foreach lib $::block_libs {
    lappend libs [string map [list _${::corner}.lib _${corner}.lib] $lib]
  }
  return [concat $libs $::macro_libs]
}

# From the clock tree on, stages time setup at the slow corner and hold at
# both. The macro has one view, read at each corner.
proc read_libraries {} {
  if {[llength $::stage_corners] == 1} {
    foreach lib [concat $::cell_libs $::macro_libs $::block_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::stage_corners
  foreach stage_corner $::stage_corners {
    foreach lib [corner_libs $stage_corner] {
      read_liberty -corner $stage_corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
    read_lef $lef
  }
}

proc set_parasitic_model {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
                     -clock  $::min_clock_layer-$::max_signal_layer
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  log_begin $::results/sdc_read.log
  read_sdc $::env(SDC_FILE)
  log_end
  set_parasitic_model
  set_dont_use $::dont_use_cells
}

# Constraints of one mode, read over those of another. The case analysis of
# the functional mode on the scan enable and the scan inputs is cleared first,
# since capture leaves them free and a later read does not undo it. Left on
# the scan inputs, it hid their hold paths from the capture-mode repair.
proc read_mode {mode} {
  set ::SDC_MODE $mode
  catch {unset_case_analysis [get_ports scan_en]}
  set scan_inputs [get_ports -quiet scan_in*]
  if {[llength $scan_inputs] > 0} {
    catch {unset_case_analysis $scan_inputs}
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Hold is repaired a second time in capture mode, where scan_en is free and
# the register clock bypasses the divider, so that the scan enable and the
# scan inputs of every flop get the margin too.
proc repair_hold_all_modes {margin} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
  read_mode capture
  repair_timing -hold -hold_margin $margin
  read_mode func
}

proc save_stage {stage} {
  write_db      $::results/$stage.odb
  write_def     $::results/$stage.def
  write_verilog $::results/$stage.v
}

proc report_stage {stage} {
  set report $::results/$stage.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  report_design_area >> $report
}

# -----------------------------------------------------------------------------
# Macro pin keep-out
# -----------------------------------------------------------------------------
# The register file's M4 pins lie 24 nm from its M4 supply bars, and a via
# dropped on a pin from M5 breaks spacing to them. A V4 keep-out over the pin
# edge makes the router enter each pin along M4 from outside.
proc macro_pin_keepout {depth} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V4]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set x0 [expr {[$box xMax] - round($depth * $dbu)}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + round($depth * $dbu)}]
    }
    odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
  }
}

# -----------------------------------------------------------------------------
# Router hooks
# -----------------------------------------------------------------------------
# The router's own commands stand in a hook file named by ROUTER_HOOKS. A
# stage that needs one of them stops when the file is not given.
proc source_router_hooks {} {
  if {[info exists ::env(ROUTER_HOOKS)]} {
    uplevel #0 [list source $::env(ROUTER_HOOKS)]
  }
}

proc router_hook {name args} {
  if {[info commands ::hook_$name] eq ""} {
    error "no router hook $name: set ROUTER_HOOKS"
  }
  ::hook_$name {*}$args
}
