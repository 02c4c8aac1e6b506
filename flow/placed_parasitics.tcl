# =============================================================================
# placed_parasitics.tcl : wires of a placed level, estimated, as SPEF
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
if {[info exists ::env(SLICE_VIEWS)] && $design eq "igu_slice"} {
  set block_lefs {}
  set block_libs {}
}
source $flow_dir/[expr {$design eq "igu_slice" ? "slice" : "top"}]/settings.tcl

load_stage $::env(PARASITICS_STAGE)

# The estimate takes the layers' resistance and capacitance alone, so both
# corners read the same file.
set out $::env(PARASITICS_DIR)
estimate_parasitics -placement -spef_file $out/SS.spef
file copy -force $out/SS.spef $out/FF.spef
