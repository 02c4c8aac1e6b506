# =============================================================================
# views_mode.tcl : constraints of one mode and the supplied netlist
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set views $::env(VIEWS_DIR)
set mode  $::env(SDC_MODE)
file mkdir $views

# The constraints are read as the final stage timed the layout, with both of
# its corners loaded, so that the port delays count from the same register
# clock pin.
set stage_corners {slow fast}
read_libraries
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/${design}_$mode.sdc

# -----------------------------------------------------------------------------
# Netlist with supply pins
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $views/${design}_pg.v
}
