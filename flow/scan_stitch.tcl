# ============================================================================
# scan_stitch.tcl  Shift groups by region and scan chains by group
# ============================================================================

if {![namespace exists noni]} {
  source $::env(FLOW_DIR)/setup.tcl
}

namespace eval noni::scan {
  variable chains 8

  # Core clock roots, regrouped by region
  variable core_roots {
    0 u_clkrst/u_mux_g0/u_cell
    1 u_clkrst/u_mux_g1/u_cell
    2 u_clkrst/u_mux_g2/u_cell
    3 u_clkrst/u_mux_g3/u_cell
  }

  # Domain clock roots, each fixed to the group of its pads
  variable domain_roots {
    0 u_clkrst/u_mux_out/u_cell
    0 u_clkrst/u_mux_spi_out/u_cell
    2 u_clkrst/u_mux_adc_b_rise/u_cell
    2 u_clkrst/u_mux_adc_b_fall/u_cell
    3 u_clkrst/u_mux_adc_a_rise/u_cell
    3 u_clkrst/u_mux_adc_a_fall/u_cell
    3 u_clkrst/u_mux_spi/u_cell
  }

  proc is_flop {inst} {
    return [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
  }

  proc root_net {path} {
    set inst [[noni::block] findInst $path]
    if {$inst eq "NULL"} {
      utl::error FLW 40 "clock root $path is missing"
    }
    return [[$inst findITerm X] getNet]
  }

  # Clock pins that a net feeds, driver aside
  proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend pins $iterm
    }
    return $pins
  }

  # Scan flops behind one clock pin: the flop itself, or every flop behind a
  # clock gate or buffer
  proc flops_behind {iterm} {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return {}
    }
    set found {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach pin [sinks [$output getNet]] {
        lappend found {*}[flops_behind $pin]
      }
    }
    return $found
  }

  proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [expr {max(1, [llength $insts])}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# A sink is a clock pin on a core root net with the flops behind it. A clock
# gate moves with all its flops, and a macro clock pin goes with the group
# that its place falls in.
array set members {0 {} 1 {} 2 {} 3 {}}
set assigned {}
foreach {group path} $noni::scan::domain_roots {
  foreach pin [noni::scan::sinks [noni::scan::root_net $path]] {
    lappend members($group) {*}[noni::scan::flops_behind $pin]
  }
}

# Flops that drive an output pad launch in G0, on the rising edge of
# scan_clk, because the tester strobes every output 20 ns after that edge.
proc flops_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[noni::scan::is_flop $inst]} {
      lappend found [$inst getName]
    } elseif {$depth < 4 && [[$inst getMaster] getType] eq "CORE"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[flops_before [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

array set launches_output {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPadOut*" [[$inst getMaster] getName]]} {
    foreach name [flops_before [[$inst findITerm c2p] getNet] 0] {
      set launches_output($name) 1
    }
  }
}

# Flops that read a tester input pad at D sample it in G3, on the falling
# edge of scan_clk. The tester changes every input in the 16 ns after the
# rising edge, when G0 and G1 capture.
set tester_inputs {adc_a_data* adc_b_data* spi_cs_n spi_mosi}

proc flops_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[noni::scan::is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$depth < 4 && [[$inst getMaster] getType] eq "CORE"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_after [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

array set reads_input {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  foreach pattern $tester_inputs {
    if {[string match $pattern $port]} {
      set pad [noni::pad_of_port $port]
      foreach name [flops_after [[$pad findITerm p2c] getNet] 0] {
        set reads_input($name) 1
      }
    }
  }
}

set sinks {}
foreach {group path} $noni::scan::core_roots {
  foreach pin [noni::scan::sinks [noni::scan::root_net $path]] {
    set flops [noni::scan::flops_behind $pin]
    set output 0
    set input 0
    foreach inst $flops {
      if {[info exists launches_output([$inst getName])]} {
        set output 1
      }
      if {[info exists reads_input([$inst getName])]} {
        set input 1
      }
    }
    if {$output && $input} {
      utl::error FLW 44 "[[$pin getInst] getName] has flops that drive an output and read an input pad"
    }
    if {$output} {
      lappend members(0) {*}$flops
      lappend assigned [list $pin 0]
      continue
    }
    if {$input} {
      lappend members(3) {*}$flops
      lappend assigned [list $pin 3]
      continue
    }
    if {[llength $flops]} {
      lassign [noni::scan::centre $flops] x y
    } else {
      lassign [noni::scan::centre [list [$pin getInst]]] x y
    }
    lappend sinks [list $pin $flops $x $y]
  }
}

# Flops of the domain roots are fixed to their group, so one that drives an
# output must already be in G0, and one that reads an input in G2 or G3.
foreach group {1 2 3} {
  foreach inst $members($group) {
    if {[info exists launches_output([$inst getName])]} {
      utl::error FLW 46 "[$inst getName] drives an output pad but shifts in G$group"
    }
  }
}
foreach group {0 1} {
  foreach inst $members($group) {
    if {[info exists reads_input([$inst getName])]} {
      utl::error FLW 45 "[$inst getName] reads an input pad but shifts in G$group"
    }
  }
}

set total 0
foreach group {0 1 2 3} {
  incr total [llength $members($group)]
}
foreach sink $sinks {
  incr total [llength [lindex $sink 1]]
}
set quarter [expr {$total / 4.0}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# G3 takes the north and G2 the south, each up to a quarter of the flops. The
# middle splits into G0 in the east and G1 in the west.
proc take {sinks key order group quarter} {
  upvar members members
  upvar assigned assigned
  set rest {}
  set limit {}
  foreach sink [lsort -real -$order -index $key $sinks] {
    set count [llength [lindex $sink 1]]
    if {$count && [llength $members($group)] + $count / 2.0 <= $quarter} {
      lappend members($group) {*}[lindex $sink 1]
      lappend assigned [list [lindex $sink 0] $group]
      set limit [lindex $sink $key]
    } else {
      lappend rest $sink
    }
  }
  return [list $rest $limit]
}

lassign [take $sinks 3 decreasing 3 $quarter] sinks north_edge
lassign [take $sinks 3 increasing 2 $quarter] sinks south_edge
lassign [take $sinks 2 decreasing 0 $quarter] sinks east_edge
# Macro clock pins, which have no flops behind them, follow the region lines.
foreach sink $sinks {
  lassign $sink pin flops x y
  if {[llength $flops]} {
    set group 1
  } elseif {$y >= $north_edge} {
    set group 3
  } elseif {$y <= $south_edge} {
    set group 2
  } elseif {$x >= $east_edge} {
    set group 0
  } else {
    set group 1
  }
  lappend members($group) {*}$flops
  lappend assigned [list $pin $group]
}
puts [format "scan regions: G3 north of y %.1f um, G2 south of y %.1f um, G0 east of x %.1f um" \
  [noni::um [expr {round($north_edge)}]] [noni::um [expr {round($south_edge)}]] \
  [noni::um [expr {round($east_edge)}]]]

# Clock pins onto the root of their new group
array set root {}
foreach {group path} $noni::scan::core_roots {
  set root($group) [noni::scan::root_net $path]
}
set moved 0
foreach entry $assigned {
  lassign $entry pin group
  if {[$pin getNet] ne $root($group)} {
    $pin disconnect
    $pin connect $root($group)
    incr moved
  }
}
puts "scan regions: $moved clock pins moved to another group root"

# Every scan flop in exactly one group
array set group_of {}
foreach group {0 1 2 3} {
  foreach inst $members($group) {
    set name [$inst getName]
    if {[info exists group_of($name)]} {
      utl::error FLW 41 "$name is in groups $group_of($name) and $group"
    }
    set group_of($name) $group
  }
}
set stray {}
foreach inst [$block getInsts] {
  if {[noni::scan::is_flop $inst] && ![info exists group_of([$inst getName])]} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  utl::error FLW 42 "[llength $stray] scan flops under no group root, such as [lrange $stray 0 4]"
}
foreach group {0 1 2 3} {
  puts [format "scan group G%d: %5d flops (%.1f%%)" $group [llength $members($group)] \
    [expr {100.0 * [llength $members($group)] / $total}]]
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Each group gives every chain an equal share, and the remainders go round the
# chains in turn, so that chain lengths differ by one flop at most.
set chains $noni::scan::chains
set turn 0
array set share {}
foreach group {3 2 1 0} {
  set count [llength $members($group)]
  for {set k 0} {$k < $chains} {incr k} {
    set share($group,$k) [expr {$count / $chains}]
  }
  for {set left [expr {$count % $chains}]} {$left > 0} {incr left -1} {
    incr share($group,[expr {$turn % $chains}])
    incr turn
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A group's flops are cut by height into one stripe a chain, and each stripe
# is walked in lanes two rows high, turning at each end.
set lane [expr {2 * [noni::dbu $noni::row_height]}]
array set order {}
foreach group {3 2 1 0} {
  set placed {}
  foreach inst $members($group) {
    lassign [noni::scan::centre [list $inst]] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -real -index 2 $placed]
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set stripe [lrange $placed $first [expr {$first + $share($group,$k) - 1}]]
    incr first $share($group,$k)
    set low [lindex $stripe 0 2]
    set walk {}
    foreach item $stripe {
      set row [expr {int(([lindex $item 2] - $low) / $lane)}]
      set x [lindex $item 1]
      lappend walk [list [lindex $item 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order($group,$k) {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $walk]] {
      lappend order($group,$k) [lindex $item 0]
    }

    # A chain must not end on the first stage of a synchronizer, whose output
    # may feed nothing but the second stage.
    if {$group == 0} {
      set last [expr {[llength $order(0,$k)] - 1}]
      while {$last > 0 && [string match "*/stage*" [[lindex $order(0,$k) $last] getName]]} {
        incr last -1
      }
      set order(0,$k) [concat [lreplace $order(0,$k) $last $last] [list [lindex $order(0,$k) $last]]]
    }
  }
}

# Chain k starts at the branch A capture flop of bit k, which already takes
# adc_a_data[k] on its data input in its own clock domain, so that the scan
# input adds no path from a pad into another domain.
set capture_roots [list [noni::scan::root_net u_clkrst/u_mux_adc_a_rise/u_cell]]
for {set k 0} {$k < $chains} {incr k} {
  set pad_net [[[noni::pad_of_port "adc_a_data\[$k\]"] findITerm p2c] getNet]
  set first ""
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[noni::scan::is_flop $inst] && [[$iterm getMTerm] getName] eq "D" &&
        [[$inst findITerm CLK] getNet] in $capture_roots} {
      set first $inst
    }
  }
  if {$first eq ""} {
    utl::error FLW 47 "no rising-edge capture flop reads adc_a_data\[$k\]"
  }
  for {set j 0} {$j < $chains} {incr j} {
    set index [lsearch -exact $order(3,$j) $first]
    if {$index >= 0} break
  }
  set displaced [lindex $order(3,$k) 0]
  set order(3,$j) [lreplace $order(3,$j) $index $index $displaced]
  set order(3,$k) [lreplace $order(3,$k) 0 0 $first]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chain k enters at adc_a_data[k] and leaves through the test-mode select of
# out_data[k]. The test controller ties that select's scan input low until
# now, so the tie is found behind the pad and replaced by the chain's end.
proc tied_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        set cell [$source getInst]
        if {[$source isOutputSignal] && [string match "u_test/*" [$cell getName]] &&
            [string match "sg13g2_tielo*" [[$cell getMaster] getName]]} {
          return $input
        }
      }
      if {$depth < 3} {
        set found [tied_scan_input [$input getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set net [[[noni::pad_of_port "adc_a_data\[$k\]"] findITerm p2c] getNet]
  set length 0
  foreach group {3 2 1 0} {
    foreach inst $order($group,$k) {
      set pin [$inst findITerm SCD]
      $pin disconnect
      $pin connect $net
      set net [[$inst findITerm Q] getNet]
      incr length
    }
  }

  set output [[[noni::pad_of_port "out_data\[$k\]"] findITerm c2p] getNet]
  set end [tied_scan_input $output 0]
  if {$end eq ""} {
    utl::error FLW 43 "no tied scan input behind out_data\[$k\] for the end of chain $k"
  }
  set tie [$end getNet]
  $end disconnect
  $end connect $net
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  lappend lengths $length
}
puts "scan chains: lengths $lengths"
