# ============================================================================
# igu_slice.sdc : constraints of the slice partition
# ============================================================================
# Units are ps and fF. The mode comes from SDC_MODE (a Tcl or environment
# variable): func, shift, capture or mbist.

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SDC_MODE]} {
  set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift capture mbist}} {
  error "igu_slice.sdc: unknown mode $mode"
}
set scan_test [expr {$mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The functional period is 909 ps (release 1.1, 1.1 GHz) unless CORE_PERIOD
# (a Tcl or environment variable, in ps) gives a speed grade's, such as 833
# for release 1.2. The scan modes keep 10 ns.
set func_period 909.0
if {[info exists ::CORE_PERIOD]} {
  set func_period [expr {double($::CORE_PERIOD)}]
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set func_period [expr {double($::env(CORE_PERIOD))}]
}
set core_period [expr {$scan_test ? 10000.0 : $func_period}]

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture leaves scan_en free, so that its fall ahead of the capture edge is
# timed into every scan flop and clock gate.
if {$mode eq "shift"} {
  # Shift: every scan flop takes scan_in and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func mbist}} {
  # Functional clocking: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "mbist"} {
  # The collars select the BIST inputs of all three macros. The select is the
  # second register of the command bus, and its cell drives the inverted value.
  set_case_analysis 0 [get_pins {bist_en$*/QN}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set inputs  [all_inputs]
set outputs [all_outputs]

if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 10 $outputs
set_load 4 [get_ports {elem_valid elem_data*}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's share of each boundary path, derived from its floorplan in the
# specification. West and north links are register to register across a
# trunk of up to 580 um. In the functional modes the top's share is absolute:
# 454 ps of trunk and 91 ps of clock-to-output, setup and skew between the
# levels, 545 ps at any period (60% of 909 ps). The scan modes keep 60% of
# their 10 ns. The east stream takes the unit's 320 ps budget and 60 ps for
# the top's port buffer.
set outside    [at_mean_arrival core_clk]
set west_delay [expr {$scan_test ? round(0.6 * $core_period) : 545}]
set east_delay 380

# West edge: index link, allocation, requests, responses, descriptor, status, BIST, reset
set west_inputs [get_ports {
  core_rst_n
  cfg_start cfg_idx_base* cfg_idx_count* cfg_elem_base* cfg_elem_shift*
  fetch_credit beat_valid beat_data* beat_error
  alloc_grant_valid alloc_grant_bank*
  rsp_valid rsp_slot* rsp_data*
  mbist_en mbist_we mbist_re mbist_addr* mbist_checker mbist_value mbist_compare mbist_clear
}]
set west_outputs [get_ports {
  stat_busy stat_done stat_error
  fetch_valid fetch_addr* beat_credit
  alloc_new_valid alloc_new_bank*
  req_valid req_addr* req_slot* rsp_head_slot*
  mbist_fail*
}]

set_input_delay  {*}$outside -max $west_delay $west_inputs
set_input_delay  {*}$outside -min 0           $west_inputs
set_output_delay {*}$outside -max $west_delay $west_outputs
set_output_delay {*}$outside -min 0           $west_outputs

# East edge: element stream
set_input_delay  {*}$outside -max $east_delay [get_ports elem_ready]
set_input_delay  {*}$outside -min 0           [get_ports elem_ready]
set_output_delay {*}$outside -max $east_delay [get_ports {elem_valid elem_data*}]
set_output_delay {*}$outside -min 0           [get_ports {elem_valid elem_data*}]

# West edge: scan
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set_input_delay  {*}$outside -max $west_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $west_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
