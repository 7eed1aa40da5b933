# ============================================================================
# test_modes.sdc  Scan shift and capture clocks and tester timing
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The tester holds test_mode high throughout, and scan_en at the level of the
# mode that sources this file (scan_enable).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

# Functional clocks are held low by the tester, so that only the group clocks
# reach the registers.
set_case_analysis 0 [get_ports {clk adc_a_clk adc_b_clk spi_sclk}]

# The pad reset stays inactive during shift and capture, and every reset
# synchronizer is bypassed in test.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
# scan_clk is the only clock in the test modes. It is propagated from its pad
# through the delay line, the inversions and the group-root muxes, so G2 and
# G3 shift on its falling edge and G1 and G3 behind the delay line (bypassed
# in capture). No clock is created at a group root, because a tester budget
# would then count from a point that the tester cannot see.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# In shift, scan_en holds every clock gate open through its test enable, so
# a gate's functional enable is never sampled. In capture the enables count.
# Every test enable hangs on the scan_en pad through buffers alone (make
# check-scan-en).
if {$scan_enable} {
  set gate_enables {}
  foreach pin [get_pins -hierarchical */GATE] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
      lappend gate_enables $pin
    }
  }
  set_false_path -to $gate_enables
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Tester
# ----------------------------------------------------------------------------
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Every input may change from 0 to 16 ns after the rising edge of scan_clk at
# its pad, and every output must be valid from 20 ns after that edge until
# the next one.
set tester_inputs [get_ports {adc_a_data* adc_b_data* spi_cs_n spi_mosi}]
set_input_delay  -clock scan_clk -max 16.0 $tester_inputs
set_input_delay  -clock scan_clk -min 0.0  $tester_inputs
set_output_delay -clock scan_clk -max 20.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Scan mux
# ----------------------------------------------------------------------------
# The kit's scan flops check both D and SCD against the clock whatever SCE
# selects. scan_en reaches every SCE pin through buffers alone (make
# check-scan-en), so shift reads only SCD and capture only D, and the paths to
# the other input are false. A flop is cut only where the case analysis holds
# its SCE at the mode's level.
set unselected [expr {$scan_enable ? "D" : "SCD"}]
set unread {}
foreach pin [get_pins -hierarchical */SCD] {
  set flop [regsub {/SCD$} [get_full_name $pin] ""]
  if {[sta::pin_sim_logic_value [get_pins $flop/SCE]] eq $scan_enable} {
    lappend unread [get_pins $flop/$unselected]
  }
}
if {[llength $unread]} {
  set_false_path -to $unread
}
