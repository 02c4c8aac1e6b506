# =============================================================================
# picture.tcl : layout picture of a placed or routed level
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_physical
read_def $::env(PICTURE_DEF)

# Placed: cells, macros, pins and, in the slice, its straps; rails, cell pins
# and the top's straps would hide the rest at this scale. Routed: the signal
# layers too, without vias and the top's bump straps.
set hidden {Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7
            Layers/V8 Misc/Instances/Names}
if {![info exists ::env(PICTURE_ROUTED)]} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3
  if {$design eq "igu_top"} {
    lappend hidden Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
  }
} else {
  lappend hidden Nets/Power Nets/Ground
  if {$design eq "igu_top"} {
    lappend hidden Layers/M1 Layers/M8 Layers/M9
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
