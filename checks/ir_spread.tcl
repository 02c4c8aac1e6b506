# ============================================================================
# ir_spread.tcl : top's static drop, slices drawn over their pins
# ============================================================================

set check_dir [file dirname [file normalize [info script]]]
set flow_dir  [file join [file dirname $check_dir] flow]
source $flow_dir/common.tcl
source $flow_dir/top/settings.tcl

set net     $::env(IR_NET)
set out_dir $::env(IR_OUT)

# Supply of each corner, from the kit's voltage maps
set supply    [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
set net_volts [expr {$net eq "VDD" ? $supply : 0.0}]

# ----------------------------------------------------------------------------
# Design and cell power
# ----------------------------------------------------------------------------
read_libraries
read_db $results/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ::SDC_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# The top's own cells take the sustained workload's activity from the
# netlist run. The slices draw their own sign-off power further down, so
# their pins are left out of the file.
read_vcd -scope igu_tb/dut $::env(IR_ACTIVITY)
report_power > $out_dir/power_$net.rpt

# Activity of the top's own pins
set annotation_file $out_dir/activity_$net.rpt
report_activity_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set unannotated 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\S+)/\S+$} $line -> instance] && ![string match "u_slice_*" $instance]} {
    incr unannotated
  }
}
close $channel
set top_pins 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $slice_master} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr top_pins
    }
  }
}
puts [format "IR-ACTIVITY %s top_pins %d unannotated %d" $net $top_pins $unannotated]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform leaves M8 and M9 without resistance, and the analysis would
# then guess one from their size. They take the extraction rules' values,
# which are in setRC.tcl's units (M7 has the same value in both).
source $platform_dir/setRC.tcl

set channel [open $platform_dir/rcx_patterns.rules]
set rules [read $channel]
close $channel
foreach layer_name {M8 M9} {
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  set pattern "Metal $level RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)"
  if {![regexp $pattern $rules -> resistance]} {
    error "ir_spread: no resistance for $layer_name in the extraction rules"
  }
  set_layer_rc -layer $layer_name -resistance $resistance
  puts [format "IR-LAYER %s %s" $layer_name $resistance]
}

# ----------------------------------------------------------------------------
# Slice power
# ----------------------------------------------------------------------------
# Each slice draws the workload power of its own sign-off run, because the
# limit is set at the workload's power and the top's sign-off charges each
# hardened block with that figure. The router joins a block's supply pin
# shapes at the instance through links of near-zero resistance, so the current
# passes through every via on the slice's straps, as the top's grid shares it.
set slice_mw $::env(IR_SLICE_MW)
set slices   [find_slices]
if {[llength $slices] == 0} {
  error "ir_spread: no $slice_master instance in $results/final.odb"
}
foreach slice $slices {
  set_pdnsim_inst_power -inst [$slice getName] -power [expr {$slice_mw / 1000.0}]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The grid stage lists each bump as points on the M9 straps under its pad,
# a line each (net, x, y in um). The analysis takes one file a net, with each
# point as a small square source.
set point_size 0.1
set sources    $out_dir/sources_$net.csv
set list_in [open $::env(IR_SOURCES)]
set list_out [open $sources w]
set points 0
while {[gets $list_in line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line point_net x y
  if {$point_net eq $net} {
    puts $list_out [format "%s, %s, %s, %s" $x $y $point_size $net_volts]
    incr points
  }
}
close $list_in
close $list_out
if {$points == 0} {
  error "ir_spread: no feed points for $net in $::env(IR_SOURCES)"
}
puts [format "IR-SOURCES %s %d" $net $points]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set voltage_file $out_dir/voltage_$net.csv
set current_file $out_dir/current_$net.csv
analyze_power_grid -net $net -vsrc $sources -voltage_file $voltage_file \
  -enable_em -em_outfile $current_file

# ----------------------------------------------------------------------------
# Worst pin and slice drops
# ----------------------------------------------------------------------------
set slice_drop [dict create]
set slice_names [lmap slice $slices {$slice getName}]
set worst_drop -1.0
set channel [open $voltage_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] instance terminal layer_name x y volts
  set drop [expr {abs($net_volts - $volts)}]
  if {$drop > $worst_drop} {
    set worst_drop $drop
    set worst_place [list $instance $x $y]
  }
  if {$instance in $slice_names} {
    dict set slice_drop $instance $drop
  }
}
close $channel
if {$worst_drop < 0} {
  error "ir_spread: no pin voltages in $voltage_file"
}
puts [format "IR-NET %s supply %.3f worst_mv %.3f at %s %s %s" \
  $net $supply [expr {1000 * $worst_drop}] {*}$worst_place]

# ----------------------------------------------------------------------------
# Current through each slice's pins
# ----------------------------------------------------------------------------
# Every via between a slice's pin layer and the layer above that lies inside
# the slice joins one of its pins, so their currents must add up to the
# slice's own. Their count and the largest share show how far it is spread.
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set pin_layer  ""
foreach mpin [[[[lindex $slices 0] getMaster] findMTerm $net] getMPins] {
  foreach box [$mpin getGeometry] {
    set layer [$box getTechLayer]
    if {$pin_layer eq "" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel]} {
      set pin_layer $layer
    }
  }
}
set above_layer [[[$pin_layer getUpperLayer] getUpperLayer] getName]
set pin_layer   [$pin_layer getName]

set via_sum [dict create]
set via_count [dict create]
set via_largest [dict create]
set boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend boxes [list [$slice getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  dict set via_sum [$slice getName] 0.0
  dict set via_count [$slice getName] 0
  dict set via_largest [$slice getName] 0.0
}

set channel [open $current_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] layer0 x y layer1 - - current
  if {!(($layer0 eq $pin_layer && $layer1 eq $above_layer)
        || ($layer1 eq $pin_layer && $layer0 eq $above_layer))} {
    continue
  }
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set current [expr {abs($current)}]
      dict set via_sum $name [expr {[dict get $via_sum $name] + $current}]
      if {$current > 0} {
        dict incr via_count $name
      }
      if {$current > [dict get $via_largest $name]} {
        dict set via_largest $name $current
      }
      break
    }
  }
}
close $channel

foreach slice $slices {
  set name [$slice getName]
  if {![dict exists $slice_drop $name]} {
    error "ir_spread: no voltage for $name"
  }
  set drawn [dict get $via_sum $name]
  set largest [expr {$drawn > 0 ? 100.0 * [dict get $via_largest $name] / $drawn : 100.0}]
  puts [format "IR-SLICE %s %s drop_mv %.3f current_ma %.3f drawn_ma %.3f vias %d largest_pct %.2f" \
    $name $net [expr {1000 * [dict get $slice_drop $name]}] [expr {$slice_mw / $supply}] \
    [expr {1000 * $drawn}] [dict get $via_count $name] $largest]
}

puts "IR-DONE $net"
