# ============================================================================
# port_margins.tcl : worst slack at each interface's ports
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# The resets are bounded to one core period from the pin, so they stand
# apart from the data budgets of their interfaces.
set interfaces {
  bank   {bank_*}
  index  {idx_*}
  elem   {elem_*}
  csr    {csr_aw* csr_w* csr_b* csr_ar* csr_r*}
  tap    {tap_tms tap_tdi tap_tdo}
  scan   {scan_in* scan_out* scan_en}
  resets {core_rst_n csr_rst_n tap_trst_n}
}

# The worst path's slack in ps, the kit's time unit, with its start and end
# points, or "none" where no timed path exists
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list none - -]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    return [list none - -]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.1f $slack] $start $end]
}

# ----------------------------------------------------------------------------
# Slack from inputs and to outputs
# ----------------------------------------------------------------------------
set table [open $out_dir/margins.tsv w]
puts $table "interface\tside\tdirection\tports\tslack_ps\tstartpoint\tendpoint"
foreach {name patterns} $interfaces {
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach side {max min} {
    foreach {direction ports option} [list in $inputs -from out $outputs -to] {
      if {[llength $ports] == 0} {
        if {$name ne "resets" || $direction ne "out"} {
          fail "$name has no $direction ports"
        }
        continue
      }
      lassign [worst_path $side $option $ports] slack path_start path_end
      puts $table "$name\t$side\t$direction\t[llength $ports]\t$slack\t$path_start\t$path_end"
    }
  }
  stamp "$name reported"
}
close $table

if {$failed} {
  exit 1
}
puts "FLAT-DONE"
