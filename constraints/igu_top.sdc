# ============================================================================
# igu_top.sdc : constraints of the top level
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
  error "igu_top.sdc: unknown mode $mode"
}
set scan_test [expr {$mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clocks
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
set tck_period  20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck      -period $tck_period  [get_ports tap_tck]

# The register clock is defined at the output of the divider's clock select,
# a kit gate instantiated in the RTL. The scan modes bypass the divider, so
# there it follows the core clock.
set reg_clk_root [get_pins u_clk_div.u_clk_mux.u_out/Y]
if {$scan_test} {
  # Register clock in the scan modes: the select passes core_clk
  create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 $reg_clk_root
} else {
  # Register clock: core_clk divided by two at the clock select
  create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 $reg_clk_root
}

# The AXI4-Lite master runs on the forwarded clock, so its port budgets count
# from the csr_clk pin.
create_generated_clock -name csr_clk -source $reg_clk_root -master_clock reg_clk -divide_by 1 [get_ports csr_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {$scan_test} {
  # Scan modes: the divider is bypassed and the reset synchronizers are held released
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional clocking: the register clock comes from the divider
  set_case_analysis 0 [get_ports scan_mode]
}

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
  # The BIST controller holds the command bus on the collars. Its register
  # drives the inverted value.
  set_case_analysis 0 [get_pins {u_mbist_ctrl.mbist_en$*/QN}]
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
set_load 4 [get_ports {elem_valid* elem_data*}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# West: bank requests and responses
set bank_inputs  [get_ports {bank_req_ready* bank_rsp_valid* bank_rsp_data* bank_rsp_tag*}]
set bank_outputs [get_ports {bank_req_valid* bank_req_addr* bank_req_tag* bank_rsp_ready*}]

set_input_delay  {*}$outside -max 500 $bank_inputs
set_input_delay  {*}$outside -min 0   $bank_inputs
set_output_delay {*}$outside -max 500 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# West: index read port
set index_inputs  [get_ports {idx_arready idx_rvalid idx_rdata* idx_rid* idx_rresp*}]
set index_outputs [get_ports {idx_arvalid idx_araddr* idx_arid* idx_rready}]

set_input_delay  {*}$outside -max 410 $index_inputs
set_input_delay  {*}$outside -min 0   $index_inputs
set_output_delay {*}$outside -max 410 $index_outputs
set_output_delay {*}$outside -min 0   $index_outputs

# East: element streams
set_input_delay  {*}$outside -max 320 [get_ports elem_ready*]
set_input_delay  {*}$outside -min 0   [get_ports elem_ready*]
set_output_delay {*}$outside -max 320 [get_ports {elem_valid* elem_data*}]
set_output_delay {*}$outside -min 0   [get_ports {elem_valid* elem_data*}]

# North: scan
set scan_delay  [expr {round(0.4 * $core_period)}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0           $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]

if {!$scan_test} {
  # Outside the scan modes scan_en is 0 and no flop takes SI, so no value on
  # scan_in reaches a register. It is analysed at 0 because the kit's scan flops
  # and the slice views time SI whatever scan_en is.
  set_case_analysis 0 [get_ports scan_in*]

  # scan_out carries the last flop of each chain, which no tester samples
  # outside the scan modes.
  set_false_path -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# csr_clk ports
# ----------------------------------------------------------------------------
set csr_period [expr {$scan_test ? $core_period : 2 * $core_period}]
set csr_delay  [expr {round(0.5 * $csr_period)}]
set outside    [at_mean_arrival csr_clk]

# North: descriptor registers, AXI4-Lite
set csr_inputs [get_ports {
  csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready
  csr_arvalid csr_araddr* csr_rready
}]
set csr_outputs [get_ports {
  csr_awready csr_wready csr_bvalid csr_bresp*
  csr_arready csr_rvalid csr_rdata* csr_rresp*
}]

set_input_delay  {*}$outside -max $csr_delay $csr_inputs
set_input_delay  {*}$outside -min 0          $csr_inputs
set_output_delay {*}$outside -max $csr_delay $csr_outputs
set_output_delay {*}$outside -min 0          $csr_outputs

# ----------------------------------------------------------------------------
# tck ports
# ----------------------------------------------------------------------------
set tap_delay [expr {round(0.4 * $tck_period)}]
set outside   [at_mean_arrival tck]

# North: TAP. TDO leaves on the falling edge and is sampled on the rising one.
set_input_delay  {*}$outside -max $tap_delay [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$outside -min 0          [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max $tap_delay [get_ports tap_tdo]
set_output_delay {*}$outside -min 0          [get_ports tap_tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n csr_rst_n tap_trst_n}]

# Each reset is asserted asynchronously and released through its domain's
# synchronizer (the TAP's by TMS held high), so only its spread to the first
# stages is bounded, to one core period, and it has no hold check.
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# TAP crossings
# ----------------------------------------------------------------------------
# TCK and the core clock are asynchronous. The BIST start level enters the
# core domain and the BIST status enters the TAP through two-flop
# synchronizers, so each crossing is bounded to one core period to keep the
# bits of a word together, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
