# =============================================================================
# 7_cts.tcl : top clock tree, setup and hold repair
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set stage_corners {slow fast}
load_stage 6_detail_place

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform's clock wire value is that of thin layers; the tree runs on M5
# and above.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The register clock's registers sit behind the divider and the clock select,
# and a tree built per clock left them 700 ps behind the core clock's. The
# tree is therefore built with the select passing the core clock, as in the
# scan modes, so that the register clock's branch is balanced as a gated
# branch of the one core clock tree.
delete_generated_clock [get_clocks {csr_clk reg_clk}]
set_case_analysis 1 [get_ports scan_mode]

clock_tree_synthesis \
  -buf_list       $clock_buffers \
  -root_buf       $clock_root_buffer \
  -max_slew       $clock_max_slew \
  -max_skew       $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The divider moves to the net of the select's core clock input, so that the
# functional register clock follows the scan one by the divider's delay.
set select_net [[[$block findInst $clock_select_core_leg] findITerm A] getNet]
foreach inst [$block getInsts] {
  if {[string match $clock_divider [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $select_net
    puts "7_cts: [$inst getName] clocked from [$select_net getName]"
  }
}

# The forwarded clock leaves from a leaf of the register clock's tree, so that
# the register interface's port budgets count from the registers' own clock.
# Driven from the select, it ran 400 ps ahead of them.
set port      [$block findBTerm csr_clk]
set root_net  [$port getNet]
set leaf_net  [[[$block findInst $csr_clk_leaf_register] findITerm CLK] getNet]
$port disconnect
$root_net rename csr_clk_root
set port_net  [odb::dbNet_create $block csr_clk]
$port connect $port_net

set driver [odb::dbInst_create $block [[ord::get_db] findMaster $csr_clk_driver] csr_clk_out]
[$driver findITerm A] connect $leaf_net
[$driver findITerm Y] connect $port_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
$driver setPlacementStatus PLACED
global_connect
detailed_placement
set_dont_touch csr_clk_out
puts "7_cts: csr_clk driven from [$leaf_net getName]"

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1 > $results/7_cts_latency.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold_all_modes $hold_margin

# Capture mode times setup at the scan clock, so its hold pass is free to
# delay functional paths, and at global route it left the bank inputs 150 ps
# short. Setup is repaired again in the functional mode, which kept hold met
# in both modes.
repair_timing -setup -setup_margin $setup_margin
release_repair_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_cts
report_worst_slack -min -digits 1 >> $results/7_cts.rpt
save_stage 7_cts
