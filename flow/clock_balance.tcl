# ============================================================================
# clock_balance.tcl  Shift-group balance procedures after routing
# ============================================================================
# Sourced with the slow and fast corners loaded under the shift constraints,
# the parasitics in place, and chain_prefix naming the new cells.

# ----------------------------------------------------------------------------
# Groups and window
# ----------------------------------------------------------------------------
# Group roots: the core clock mux first, then the short domain trees
set group_roots {
  0 {u_clkrst/u_mux_g0 u_clkrst/u_mux_out u_clkrst/u_mux_spi_out}
  1 {u_clkrst/u_mux_g1}
  2 {u_clkrst/u_mux_g2 u_clkrst/u_mux_adc_b_rise u_clkrst/u_mux_adc_b_fall}
  3 {u_clkrst/u_mux_g3 u_clkrst/u_mux_adc_a_rise u_clkrst/u_mux_adc_a_fall u_clkrst/u_mux_spi}
}

# Every register is brought within the window below its group's latest
# register at both corners. On the fifth round's chip the extraction put a
# register between 0.12 ns earlier and 0.22 ns later than the calibrated
# global-route estimate (run group_skew_second). A subtree gets one chain
# only if it is narrower than the window by about half a stage (slow, fast).
set window 0.30
set fit_room {0.06 0.04}

# Delay stages as in the clock-tree step: sg13g2_buf_16 drives the loads and
# sg13g2_buf_4 adds about 0.145 ns a stage at the slow corner and 0.072 ns at
# the fast one.
set step_cell  sg13g2_buf_4
set drive_cell sg13g2_buf_16
set step_delay {0.145 0.072}

namespace eval balance {
  variable stats
  variable plan {}
  variable inserted 0
  variable chains 0
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
proc balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance::arrival {pin} {
  set pin [sta::find_pin $pin]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  foreach value [list $slow $fast] {
    if {$value eq "" || [string match "*INF" $value]} {
      return {}
    }
  }
  return [list $slow $fast]
}

# Clock loads of a net: register clock pins, and the inputs of the buffers
# and clock gates that drive a further clock net
proc balance::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_*df*" $master]} {
      if {$pin eq "CLK"} {
        lappend found [list sink $iterm {}]
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match "sg13g2_slgcp*" $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list cell $iterm [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Arrival range of the registers under a load, with the earliest and latest
# register: {slow_min slow_max fast_min fast_max count early late}
proc balance::range {kind iterm net} {
  variable stats
  if {$kind eq "sink"} {
    set name [pin_name $iterm]
    set value [arrival $name]
    if {$value eq ""} {
      return {}
    }
    lassign $value slow fast
    return [list $slow $slow $fast $fast 1 $name $name]
  }
  set key [$net getName]
  if {[info exists stats($key)]} {
    return $stats($key)
  }
  set result {}
  foreach load [loads $net] {
    set part [range {*}$load]
    if {$part eq ""} continue
    if {$result eq ""} {
      set result $part
      continue
    }
    lassign $result a b c d n early late
    lassign $part e f g h m first last
    if {$e < $a} {
      set early $first
    }
    if {$f > $b} {
      set late $last
    }
    set result [list [expr {min($a, $e)}] [expr {max($b, $f)}] [expr {min($c, $g)}] [expr {max($d, $h)}] \
      [expr {$n + $m}] $early $late]
  }
  set stats($key) $result
  return $result
}

proc balance::reset {} {
  variable stats
  array unset stats
}

# ----------------------------------------------------------------------------
# Delay placement
# ----------------------------------------------------------------------------
# Stages needed to bring a range into the window at both corners, or -1
# where it is wider than the window at either corner
proc balance::stages {range low high} {
  lassign $range slow_min slow_max fast_min fast_max
  lassign $low slow_low fast_low
  lassign $high slow_high fast_high
  lassign $::fit_room slow_room fast_room
  if {$slow_max - $slow_min > $slow_high - $slow_low - $slow_room ||
      $fast_max - $fast_min > $fast_high - $fast_low - $fast_room} {
    return -1
  }
  if {$slow_min >= $slow_low && $fast_min >= $fast_low} {
    return 0
  }
  lassign $::step_delay slow_step fast_step
  set slow_centre [expr {($slow_low + $slow_high - $slow_min - $slow_max) / 2.0}]
  set fast_centre [expr {($fast_low + $fast_high - $fast_min - $fast_max) / 2.0}]
  set best 0
  set best_cost inf
  for {set count 0} {$count <= 60} {incr count} {
    set slow_shift [expr {$count * $slow_step}]
    set fast_shift [expr {$count * $fast_step}]
    set outside [expr {max(0.0, $slow_low - $slow_min - $slow_shift, $slow_max + $slow_shift - $slow_high,
      $fast_low - $fast_min - $fast_shift, $fast_max + $fast_shift - $fast_high)}]
    set cost [expr {10.0 * $outside + abs($slow_shift - $slow_centre) + abs($fast_shift - $fast_centre)}]
    if {$cost < $best_cost} {
      set best $count
      set best_cost $cost
    }
  }
  return $best
}

# The centre of two macros' clock pins lies in the channel between them,
# where the incremental router stopped with GRT-0183 on a chain's nets
# (1e698e7). Such a chain is moved below the macro row, the side that the
# macros' pins face.
proc balance::clear_of_macros {x y} {
  set reach 100.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }] x0 y0 x1 y1
    if {$y > $y0 && $y < $y1 && $x > $x0 - $reach && $x < $x1 + $reach} {
      set y [expr {$y0 - 4.0}]
    }
  }
  return [list $x $y]
}

# A chain of stages ahead of a set of load pins, placed at their centre. The
# tool appends a number to each name, so the stage just added is found as the
# driver of the pin that it was put ahead of.
proc balance::insert_chain {iterms count} {
  variable inserted
  variable chains
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend loads [sta::find_pin [pin_name $iterm]]
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + [ord::dbu_to_microns $px]}]
    set y [expr {$y + [ord::dbu_to_microns $py]}]
  }
  set location [clear_of_macros [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  set name ${::chain_prefix}_[incr chains]
  set cell $::drive_cell
  set ahead [lindex $iterms 0]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name ${name}_$stage -net_name ${name}_net
    set ahead [[[[$ahead getNet] getFirstOutput] getInst] findITerm A]
    set loads [sta::find_pin [pin_name $ahead]]
    set cell $::step_cell
  }
  incr inserted $count
}

# Walks a clock net from the top. A load whose registers fit the window as a
# whole gets one chain, shared with the other loads of the net that need as
# many stages, and a wider load is walked in turn.
proc balance::walk {net low high} {
  array set by_count {}
  foreach load [loads $net] {
    lassign $load kind iterm child
    set range [range $kind $iterm $child]
    if {$range eq ""} continue
    set count [stages $range $low $high]
    if {$count > 0} {
      lappend by_count($count) $iterm
    } elseif {$count < 0} {
      walk $child $low $high
    }
  }
  foreach count [array names by_count] {
    lappend balance::plan [list $by_count($count) $count]
  }
}

# Group range and the root units: each root mux's tree, delayed on the
# shift input alone, or walked where it is wider than the window
proc balance::group {roots mode} {
  set units {}
  foreach root $roots {
    set cell [[ord::get_db_block] findInst $root/u_cell]
    set net [[$cell findITerm X] getNet]
    lappend units [list $cell $net [range cell {} $net]]
  }
  set slow_high -inf
  set fast_high -inf
  set slow_low inf
  set fast_low inf
  foreach unit $units {
    lassign [lindex $unit 2] a b c d n first last
    if {$a < $slow_low} {
      set early $first
    }
    if {$b > $slow_high} {
      set late $last
    }
    set slow_low [expr {min($slow_low, $a)}]
    set slow_high [expr {max($slow_high, $b)}]
    set fast_low [expr {min($fast_low, $c)}]
    set fast_high [expr {max($fast_high, $d)}]
  }
  if {$mode eq "report"} {
    return [list [expr {$slow_high - $slow_low}] [expr {$fast_high - $fast_low}] $early $late]
  }
  set high [list $slow_high $fast_high]
  set low [list [expr {$slow_high - $::window}] [expr {$fast_high - $::window}]]
  foreach unit $units {
    lassign $unit cell net range
    set count [stages $range $low $high]
    if {$count > 0} {
      lappend balance::plan [list [list [$cell findITerm A1]] $count]
    } elseif {$count < 0} {
      walk $net $low $high
    }
  }
}

proc balance::report {label} {
  reset
  set line [format "clock balance %-8s" $label]
  foreach {group roots} $::group_roots {
    lassign [group $roots report] slow fast early late
    append line [format "  G%d %.3f/%.3f" $group $slow $fast]
    puts [format "  G%d earliest %s  latest %s (slow)" $group $early $late]
  }
  puts "$line ns (slow/fast spread)"
}
