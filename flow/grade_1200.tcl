# =============================================================================
# grade_1200.tcl : settings of the 1.2 GHz speed grade
# =============================================================================
# Sourced after each level's own settings. The core clock's period of 833 ps
# comes from CORE_PERIOD in the constraints.

set grade_dir [file join [file dirname [file normalize [info script]]] grade_1200]

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# Release 1.1's outline and pins, so that the grade drops into its place
if {$design eq "igu_top"} {
  set west_column_width    54.324
  set pin_table            $grade_dir/igu_top_pins.tsv

  # The functional hold pass reached its buffer cap at 20%, and the capture
  # pass, which times setup at 10 ns, then delayed the bank inputs into the
  # skid clock gates' enables.
  set hold_buffer_percent  50

  # Hold margins of 8 ps padded the bank inputs, which have about 150 ps
  # between their hold and setup bounds. Sign-off read hold 2.5 ps above the
  # flow's routed figure (records R26, R27).
  set hold_margin                3
  set routed_hold_margin         3

  # The capture-mode round's hold pass, which that mode's scan clock lets
  # pad any path, took setup on the bank inputs from +0.9 to -161 ps, so
  # that round repairs slew and load alone, and the ECO stage mends the few
  # capture-mode hold misses. Each mode is read on a full extraction, whose
  # reference register read +0.9 ps where the one picked without wires read
  # -3.0 ps (record R29).
  set routed_reference_extracted 1
  set routed_capture_skip_hold   1
  set eco_capture_hold_margin    3

  # Cells changed on the routed top after its whole run failed the clocks
  # check (record R29). The only leaf into one copy of bank port 7's
  # kept-data gate takes its RVT twin, so that the copy's registers arrive
  # 7.6 ps later, within the port-skew bar of the mean. The register clock's
  # leaf that also drives the forwarded clock's long wire gave its registers
  # 84 ps of clock slew at TT, and takes a BUFx8.
  # The whole run after that read bank_rsp_tag[73] into its skid slot 0.87
  # ps short, through six hold buffers with 39 ps of hold in hand, so two of
  # them take their LVT twins (the flow's reading: setup +7.7 to +25.9 ps,
  # hold +39.5 to +34.7 ps).
  set eco_cell_swaps {
    clkbuf_leaf_16_core_clk BUFx8_ASAP7_75t_R
    clkbuf_leaf_22_csr_clk  BUFx8_ASAP7_75t_SL
    hold19677               BUFx4_ASAP7_75t_L
    hold63884               BUFx2_ASAP7_75t_L
  }

  # Scan flops and clock gates may change threshold and size, though only
  # the scan stages and synthesis place them.
  set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

  # The response skid and beat gates drive 80 to 260 registers each. Their
  # clocks ran 186 ps ahead of the port registers' mean, which left the bank
  # inputs no time into their enables, and the beat registers 100 ps behind
  # it, launching late into the slices (record R25).
  set clock_gate_sinks     24

  # On the repaired top the routed capture-mode round took setup from -2.6
  # to -159.3 ps, and the last functional round declined, with setup too
  # far from its target for new wires to pay (record R28).
  set routed_last_all_gains 1
}

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
# The die goal holds the outline, so utilization has no point to spare.
if {$design eq "igu_slice"} {
  set utilization_limits   {0.50 0.545}
}
