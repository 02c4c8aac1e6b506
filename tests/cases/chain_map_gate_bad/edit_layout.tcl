# =============================================================================
# edit_layout.tcl : one clock gate's test enable moved to scan_mode
# =============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ../../../flow]]
source $flow_dir/common.tcl

read_libraries
read_db $::env(GATE_LAYOUT_IN)

set block [ord::get_db_block]
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
  error "edit_layout: no scan_mode net in $::env(GATE_LAYOUT_IN)"
}
set mode_net [$mode_port getNet]

# First clock gate in the block
set gate_masters [dict create]
foreach lib_cell [get_lib_cells -quiet -filter "is_clock_gate==1" */*] {
  dict set gate_masters [get_name $lib_cell] 1
}
set gate NULL
foreach inst [$block getInsts] {
  if {[dict exists $gate_masters [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq "NULL"} {
  error "edit_layout: no clock gate in $::env(GATE_LAYOUT_IN)"
}

set test_pin [$gate findITerm SE]
$test_pin disconnect
$test_pin connect $mode_net
puts "edit_layout: [string map {\\ ""} [$gate getName]]/SE on [$mode_net getName]"

write_db $::env(GATE_LAYOUT_OUT)
