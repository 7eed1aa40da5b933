# ============================================================================
# func.sdc  Functional mode: core, ADC, SPI and output clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow's merged constraints source this file with merged_modes set and
# leave the test pins free, so that timing repair also sees the shift paths.
if {![info exists merged_modes]} {
  # Test pins are held low by the board in functional use.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The shift clock is held low outside test, so that no path is timed on it.
  set_case_analysis 0 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Core clock and its divided clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.203 [get_ports clk]

# The output registers run on the inverted clk/4. The clock is created on the
# inverter after the divider register, not on the register itself, because
# the tree builder stops on a clock created at a divider's own output.
create_generated_clock -name out_reg_clk -source [get_ports clk] -divide_by 4 -invert \
  [get_pins u_clkrst/u_inv_out/u_cell/Y]

# Forwarded clock at its pad, so that the output bus counts from this pin.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

# ----------------------------------------------------------------------------
# Tuner and host clocks
# ----------------------------------------------------------------------------
create_clock -name adc_a_clk -period 246.06 [get_ports adc_a_clk]
create_clock -name adc_b_clk -period 246.06 [get_ports adc_b_clk]
create_clock -name spi_sclk  -period 50.0   [get_ports spi_sclk]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# ADC interfaces
# ----------------------------------------------------------------------------
# I is captured on the rising and Q on the falling edge, each with 55 ns of
# the 123 ns half-cycle taken by the tuner.
foreach branch {a b} {
  set data [get_ports adc_${branch}_data*]
  set_input_delay -clock adc_${branch}_clk -max 55.0 $data
  set_input_delay -clock adc_${branch}_clk -min 0.0  $data
  set_input_delay -clock adc_${branch}_clk -clock_fall -add_delay -max 55.0 $data
  set_input_delay -clock adc_${branch}_clk -clock_fall -add_delay -min 0.0  $data
}

# ----------------------------------------------------------------------------
# SPI interface
# ----------------------------------------------------------------------------
set_input_delay  -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_sclk -min 0.0  [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Output bus
# ----------------------------------------------------------------------------
set_output_delay -clock out_clk -max 13.0 [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -min 0.0  [get_ports {out_data* out_valid}]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------
# The pad reset is asynchronous and held for 2 us. Its assertion still
# reaches every synchronizer within one core cycle, and no hold check applies.
set_max_delay 8.203 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The core reset also clears the output registers, and it holds the divider
# that makes out_reg_clk, so out_reg_clk stays high through the release and
# first rises at the fourth clk edge after it (make check-proofs). No
# out_reg_clk edge meets the release, so its removal check has no edge to
# hold against. Recovery stays timed. The exception names the release
# flop's output net, the only net it drives: the scan swap at floorplan makes
# every flop anew, and an exception that names the flop itself is lost there.
set_false_path -hold -through [get_nets u_clkrst/u_sync_core/release_q] -to [get_clocks out_reg_clk]

# The chip select also enters the core domain, through the SPI target's
# synchronizer. Its input delay counts against spi_sclk, so the bound is one
# core period after its latest arrival (20 ns), clock latency aside, and no
# hold check applies.
set_max_delay 28.203 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# The interrupt is a level that the host samples without a clock. It settles
# within one core cycle of the clock edge at the register that drives it, so
# the bound leaves out that register's clock latency. The flow's merged
# constraints time it as a shift output alone, since this bound would also
# take the shift clock's paths.
if {![info exists merged_modes]} {
  set_max_delay 8.203 -ignore_clock_latency -to [get_ports irq]
  set_false_path -hold -to [get_ports irq]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The ADC and SPI clocks are asynchronous to clk. Every crossing goes through
# a synchronizer or a held register qualified by one, so each path is bounded
# by one clk period from launch to capture, clock latency aside, and has no
# hold check. The ADC and SPI clocks meet each other only at chain links into
# SCD, which is not read outside shift, and those links keep the same bound.
# The chains are stitched by position, so a placement may link them in one
# direction only. Each exception therefore also takes the crossing to or
# from clk, which every placement has, so that none is left without a path.
foreach {from to} {{adc_a_clk adc_b_clk} {clk spi_sclk}
                   {clk spi_sclk}           {adc_a_clk adc_b_clk}
                   spi_sclk                 clk
                   clk                      spi_sclk} {
  set_max_delay 8.203 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ----------------------------------------------------------------------------
# Scan data inputs
# ----------------------------------------------------------------------------
# The kit's scan flops check SCD against the clock whatever SCE selects. Here
# scan_en is held at 0, and it reaches every SCE pin through buffers alone
# (make check-scan-en), so each scan mux passes D and the paths to SCD are
# false. A flop is cut only where the case analysis holds its SCE at 0, and
# only where its chain link starts at a pad or inside its own clock family.
# A link from another domain keeps the crossing bound above, because every
# crossing keeps one. The flow's merged constraints keep their own cut.
if {![info exists merged_modes]} {
  proc clock_family {pin} {
    set family {}
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      lappend family [expr {$name in {out_reg_clk out_clk} ? "clk" : $name}]
    }
    return [lsort -unique $family]
  }

  set scan_data {}
  foreach pin [get_pins -quiet -hierarchical */SCD] {
    set flop [regsub {/SCD$} [get_full_name $pin] ""]
    if {[sta::pin_sim_logic_value [get_pins $flop/SCE]] ne "0"} continue
    set own [clock_family [get_pins $flop/CLK]]
    set inside 1
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {![get_property $start is_port] && [clock_family $start] ne $own} {
        set inside 0
      }
    }
    if {$inside} {
      lappend scan_data $pin
    }
  }

  # SCD cut where the scan mux passes D
  if {[llength $scan_data]} {
    set_false_path -to $scan_data
  }
}
