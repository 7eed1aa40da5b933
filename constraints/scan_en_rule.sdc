# ============================================================================
# scan_en_rule.sdc  Tester's scan_en change against the group clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is the data timed here, so it takes no case value. The tester holds
# test_mode high, the functional clocks low and the pad reset inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk adc_a_clk adc_b_clk spi_sclk}]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Shift clock with the stretched low phase
# ----------------------------------------------------------------------------
# One stretched cycle is timed as the period: 20 ns high, then the 80 ns low
# phase, the shortest that leaves 40 ns on each side of a change. Hold counts
# from the earliest change and setup from the latest, each 40 ns from its
# edge, so a longer low phase gives the same slacks.
set scan_high    20.0
set scan_low     80.0
set scan_en_rule 40.0
create_clock -name scan_clk -period [expr {$scan_high + $scan_low}] -waveform [list 0 $scan_high] \
  [get_ports scan_clk]

# Group clocks at their root muxes. The script that reads this file selects
# the delay line or its bypass for G1 and G3, because a change is timed
# against the shift edges on one side and the capture edges on the other.
create_generated_clock -name scan_g0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clkrst/u_mux_g0/u_cell/X u_clkrst/u_mux_out/u_cell/X u_clkrst/u_mux_spi_out/u_cell/X}]
create_generated_clock -name scan_g1 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clkrst/u_mux_g1/u_cell/X}]
create_generated_clock -name scan_g2 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clkrst/u_mux_g2/u_cell/X u_clkrst/u_mux_adc_b_rise/u_cell/X u_clkrst/u_mux_adc_b_fall/u_cell/X}]
create_generated_clock -name scan_g3 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clkrst/u_mux_g3/u_cell/X u_clkrst/u_mux_adc_a_rise/u_cell/X u_clkrst/u_mux_adc_a_fall/u_cell/X u_clkrst/u_mux_spi/u_cell/X}]

# scan_en reaches the group clocks only through the bypass select, which the
# script checks against the low phase of both mux inputs instead.
set_disable_timing -from S -to X [get_cells u_test/u_mux_g1/u_cell]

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

# Earliest change 40 ns after the fall, latest 40 ns before the next rise
set_input_delay -clock scan_clk -clock_fall -min $scan_en_rule [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -max [expr {$scan_low - $scan_en_rule}] [get_ports scan_en]
