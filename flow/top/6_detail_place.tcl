# =============================================================================
# 6_detail_place.tcl : top port buffers, repair and legal placement
# =============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

load_stage 5_scan_stitch

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The register clock select stays as the RTL built it.
set_dont_touch [get_cells $clock_select_cells]

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Ports under case analysis in the functional mode get no buffer from
# buffer_ports, so each that still reaches logic other than one buffer gets
# one here.
set port_buffer [get_name [lindex [get_lib_cells */BUFx3_ASAP7_75t_SL] 0]]
foreach port [get_ports $case_analysis_ports] {
  set net [[ord::get_db_block] findNet [get_name [get_nets -of_objects $port]]]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
  puts "6_detail_place: buffer on [get_name $port]"
}

# The net from each port to its buffer is held, so that later repairs
# neither remove the buffer nor hang loads beside it (R11 lost those of
# core_rst_n and scan_in[0] at the tree stage).
foreach port [get_ports *] {
  if {[[[ord::get_db_block] findBTerm [get_name $port]] getSigType] in {POWER GROUND}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_name $port] in {core_clk tap_tck csr_clk}} {
    continue
  }
  set_dont_touch $net
}

repair_design
repair_timing -setup

# Legal placement would pull a trunk buffer back into the north band, up to
# 340 um from its net.
release_repair_cells

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------
# Routes are found for the report only and are not saved.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $results/6_congestion.rpt
