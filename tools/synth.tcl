# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl DESIGN OUT_DIR [PACKAGE]
# Runs from the project's root. PACKAGE replaces rtl/igu_pkg.sv, for trials
# of the sizing parameters.

lassign $argv design out_dir package
if {$design ni {igu_slice igu_top}} {
  error "synth.tcl: unknown design '$design'"
}
if {$package eq ""} {
  set package rtl/igu_pkg.sv
}
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. Logic comes in three thresholds, flops and clock gates in RVT
# alone so that the scan swap finds one twin for each. The macro's Liberty
# comes last, because the first file sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach threshold {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The smallest cells (xp, x1p) are barred as in the platform, for pin access.
# Flops may only be DFFHQN and DFFLQN, whose scan twins SDFH and SDFL the
# layout swaps in after the floorplan. Scan flops, latches and clock gates are
# left to the layout and the RTL.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  DHL*
  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources [list $package]
foreach file [lsort [glob rtl/igu_*.sv]] {
  if {[file tail $file] ne "igu_pkg.sv"} {
    lappend sources $file
  }
}

# The top sees the hardened slice as a black box.
if {$design eq "igu_top"} {
  read_rtl -top igu_top -blackbox igu_slice $sources
  set_reset_inputs {core_rst_n csr_rst_n tap_trst_n}
} else {
  read_rtl -top igu_slice $sources
  set_reset_inputs {core_rst_n}
}

# Registers keep their names and polarity, so that equivalence and the
# sign-off proof pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set SDC_MODE func
read_sdc -read_dir /opt/signoff constraints/$design.sdc

# Port budgets count from the mean clock arrival at the registers, which an
# ideal clock gives here.
set_clock_latency 0 [all_clocks]

# The register clock's select is made of kit gates instantiated in the RTL,
# which synthesis keeps as they are.
if {$design eq "igu_top"} {
  set_dont_touch [get_cells u_clk_div.u_clk_mux.*]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results      > $out_dir/results.txt
report_estimate     > $out_dir/estimate.txt
report_cell_usage   > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
set counts [dict create total 0 flops 0 latches 0 macros 0 blocks 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  switch -glob -- $master {
    DFF*    { dict incr counts flops }
    D?Lx*   { dict incr counts latches }
    fakeregfile_* { dict incr counts macros }
    igu_*   { dict incr counts blocks }
  }
  switch -glob -- $master {
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set summary [open $out_dir/summary.txt w]
dict for {key value} $counts {
  puts $summary [format "%-8s %d" $key $value]
}
puts $summary [format "%-8s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]]
close $summary
puts "synth.tcl: $design [dict get $counts total] cells, [dict get $counts flops] flops, [dict get $counts SLVT] SLVT"
