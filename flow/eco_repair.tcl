# ============================================================================
# eco_repair.tcl  Repair session on the routed chip
# ============================================================================
# Run through the flow's own environment with the corners in CORNERS, the
# last of which is the session's own, under one set of constraints
# (ECO_MODE: flow, the merged functional and shift constraints, capture or
# shift). HOLD_SCOPE narrows a fast session to the divided clocks. It reads ECO_INPUT and writes
# ECO_OUTPUT in the flow variant's results, placed but not yet routed again.
# ECO_ROUND is 1 on the routed chip, where the one-time changes below are
# made, and 2 or more on the last round's routed result, which is repaired
# again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# The nets that a session changes are timed from placement until they are
# routed, with the wire RC fitted to sign-off's extraction rather than the
# platform's, whose Metal5 capacitance reads 2.5 times low.
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/electrical.tcl
set_dont_use $::env(DONT_USE_CELLS)

# No new or resized cell is an sg13g2_buf_1 or sg13g2_buf_2. The nets that a
# session changes are timed on the placement estimate until they are routed,
# and routed, their capacitance came out at 1.05 times the estimate at the
# median but 2.34 times at the 95th percentile and up to 4.8 times, over the
# 382 changed nets of 20 fF or more of the first two rounds, from detours
# round the SRAMs (runs eco_fourth and eco_fifth). The worst path after each
# round ran through the smallest buffer that the round could use on such a
# net: fanout22015, an sg13g2_buf_1 with 265 fF of wire routed against
# 132 fF estimated (-1.143 ns, run eco_fourth), and with buf_1 barred
# fanout23455, an sg13g2_buf_2 with 226 fF against 150 fF (-0.483 ns, run
# eco_fifth). A
# stronger buffer loses less to the same error. Scaling the estimate instead
# (by 2.34 at the slow corner) made the first session of a third round
# insert 382 buffers and end at -3.037 ns on the estimate, so it was dropped.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# Nor are delay cells used as buffers. With the two smallest buffers barred,
# repair_design and repair_timing took the delay cells as the smallest
# buffers left: the rebuild's first two rounds left 29 and then 47 of them
# as fanout buffers, fanout23299 (sg13g2_dlygate4sd3_1) driving 384 fF in
# 2.31 ns on the worst path, and setup read -2.502 and then -2.580 ns once
# routed, against +0.053 and +0.054 ns in the sessions (run eco_sixth). They
# are freed again for the hold repair.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $delay_cells

# A fast session loads the slow corner as well, so that hold repair keeps
# slow-corner setup. With the fast corner alone, the first round's fast
# flow session added 2,346 delay cells, and the fast sessions put 12 on one
# offset search path, which read -8.619 ns at the slow corner once routed
# (run eco_eighth).
set corner [lindex $::env(CORNERS) end]
set mode   $::env(ECO_MODE)
set round  $::env(ECO_ROUND)
if {![string is integer -strict $round] || $round < 1} {
  utl::error FLW 79 "ECO_ROUND is $round, not a round number"
}
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and extracted wires
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {$mode eq "flow"} {
  read_sdc $::env(RESULTS_DIR)/6_0_eco_in.sdc
} else {
  read_sdc [file join $::env(FLOW_DIR) .. constraints $mode.sdc]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1

source $::env(FLOW_DIR)/hold_scope.tcl
hold_scope

# Nets and their pins before this session
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}
set pins_before [net_pins $block]

proc changed_nets {block pins_before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Sign-off's extraction of the routed input, less the nets in a list
proc extracted_wires {corner nets} {
  set spef $::env(RESULTS_DIR)/6_0_eco_in_$corner.spef
  if {![llength $nets]} {
    return $spef
  }
  set list $::env(RESULTS_DIR)/6_0_eco_session.txt
  set file [open $list w]
  puts $file [join $nets \n]
  close $file
  set filtered $::env(RESULTS_DIR)/6_0_eco_session_$corner.spef
  puts [exec python3 $::env(FLOW_DIR)/eco_spef_filter.py --spef $spef --nets $list --output $filtered]
  return $filtered
}

proc read_wires {nets} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [extracted_wires $corner $nets]
  }
}

# Cells and masters before this session, so that only new and resized cells
# move at legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Rebuffer chains (slow corner, merged constraints)
# ----------------------------------------------------------------------------
# The setup repair on the global routes strings up to 16 single-sink rebuffer
# cells in a row on the offset search's paths, about 2 ns of the rebuild's
# worst path, and then stalls on it (run route_fifth). Every rebuffer cell
# whose one load is another rebuffer cell is taken out before any repair, so
# that each chain keeps its last cell.
source $::env(FLOW_DIR)/rebuffer_links.tcl

if {$round == 1 && $mode eq "flow" && $corner eq "slow"} {
  set links [rebuffer_links $block]
  puts "eco: [llength $links] rebuffer cells in chains taken out"
  # remove_buffers with no name strips every buffer, clock trees included
  if {[llength $links]} {
    remove_buffers {*}$links
  }
}

# ----------------------------------------------------------------------------
# Scan clock ahead of the group roots (slow corner, merged constraints)
# ----------------------------------------------------------------------------
# The scan_clk pad's input cell drove its 42 loads over about 3 mm of wire,
# 36 of them antenna diodes: 845 fF and a 2.335 ns slew at sign-off, against
# 1.2 ns (run route_fifth). The test controller's inverters and mux behind it
# drive the group clocks to the root muxes over up to 1.5 mm with a 2 ns
# slew, which put 2.75 ns into G2 and G3 alone and lost the capture-mode
# input paths that those groups launch. These nets lie ahead of the roots
# where the clock trees start, so no tree or repair buffers them. The diodes
# come out (the antenna rounds after routing place what the new wires need),
# a buffer at the middle of the loads takes the pad's load, and each group
# clock driver gets a buffer beside it. The pad sits above an SRAM, so a
# buffer beside it was legalized below the macro, and its net could not be
# routed round it (39 shorts with the macro's Metal4 supply pins). Every group's
# registers sit behind all of its buffers alike, so skew within a group does
# not change; the capture offset below is measured after them.
set clock_buffer_cell sg13g2_buf_16

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point in microns, moved inside the core by 10 um at least
proc core_point {block point} {
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 10]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      utl::error FLW 75 "pin $name not found in the timing network"
    }
    lappend pins $pin
  }
  return $pins
}

# The delay line's cells and the group clock cells are dont_touch, which
# insert_buffer honours on the load side too: the flag is lifted around the
# insertion and set again.
proc insert_clock_buffer {net cell location name} {
  set held {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [load_pins $net] -location $location \
    -buffer_name $name -net_name ${name}_net
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  if {$net_held} {
    $net setDoNotTouch 1
  }
}

proc driver_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 76 "scan clock driver $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 77 "scan clock driver $inst_name/$pin_name drives no net"
  }
  return $iterm
}

if {$round == 1 && $mode eq "flow" && $corner eq "slow"} {
  # Pad: diodes out, then a buffer at the middle of the loads
  set pad_iterm [driver_iterm $block u_pad_scan_clk p2c]
  set net [$pad_iterm getNet]
  set diodes 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [core_point $block [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  set loads [llength $xs]
  insert_clock_buffer $net $clock_buffer_cell $middle scan_clk_middle
  puts "eco: scan_clk pad, $diodes diodes taken out, $loads loads behind a buffer at $middle"

  # Group clock drivers in the test controller
  foreach {inst_name pin_name} {u_test/u_mux_g1/u_cell X u_test/u_inv_g2/u_cell Y u_test/u_inv_g3/u_cell Y} {
    set iterm [driver_iterm $block $inst_name $pin_name]
    set name [regsub -all {[^A-Za-z0-9]+} [lindex [split $inst_name /] end-1] _]
    insert_clock_buffer [$iterm getNet] $clock_buffer_cell \
      [core_point $block [iterm_point $iterm]] scan_clk_$name
    puts "eco: group clock driver $inst_name buffered"
  }
}

# Slew and load are repaired on the extracted wires alone. Nets that an
# earlier session changed are left out of the extraction and timed without
# wires until they are routed.
set changed_file $::env(RESULTS_DIR)/6_0_eco_changed.txt
set earlier {}
if {[file exists $changed_file]} {
  set file [open $changed_file]
  set earlier [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
}
read_wires [concat $earlier [changed_nets $block $pins_before]]

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_electrical $label
}
report_state "before, $corner corner, $mode constraints"

# ----------------------------------------------------------------------------
# Reset distribution (slow corner, merged constraints)
# ----------------------------------------------------------------------------
# The global-route stage builds the trees by position. Building one again
# after detailed routing reroutes every net in it (8,949 changed nets on
# pass D, whose reroute did not converge), so a tree is built again only
# where it holds a buffer that the stage did not place, and only in the
# first round: the second finds the first round's repair buffers in them.
source $::env(FLOW_DIR)/reset_tree.tcl

proc stale_reset_roots {} {
  set stale {}
  foreach root [reset_tree::roots] {
    set names [lmap inst [lindex [reset_tree::collect $root] 0] { $inst getName }]
    set foreign [lmap name $names {
      expr {[string match reset_* [lindex [split $name /] end]] ? [continue] : $name}
    }]
    puts [format "reset tree %-24s %4d buffers, %4d not placed by the tree" \
      [$root getName] [llength $names] [llength $foreign]]
    if {[llength $foreign] || ![llength $names]} {
      lappend stale $root
    }
  }
  return $stale
}

if {$mode eq "flow" && $corner eq "slow"} {
  remove_fillers
}
if {$round == 1 && $mode eq "flow" && $corner eq "slow"} {
  set stale [stale_reset_roots]
  if {[llength $stale]} {
    rename reset_tree::roots {}
    proc reset_tree::roots {} [list return $stale]
    reset_tree::rebuild_all
  }
}

# ----------------------------------------------------------------------------
# Capture clock offset (slow corner, capture constraints)
# ----------------------------------------------------------------------------
# In capture the delay line is bypassed, and G0 and G1 capture on the same
# rising edge, G2 and G3 on the same falling one. The trees of different
# groups were balanced only within each group, for shift, where the stagger
# parts them, so in capture G1 and G3 arrive up to about 1 ns before G0 and
# G2 and every path from them into G0 or G2 misses hold. A chain of buffers
# on the bypass input of the stagger mux delays G1 and G3 in capture alone,
# by the mean offset of the two pairs at the slow corner.
set step_cell  sg13g2_buf_4
set step_delay 0.145

# Group roots, each core root with the domain roots of its group
set group_roots {
  G0 {u_clkrst/u_mux_g0 u_clkrst/u_mux_out u_clkrst/u_mux_spi_out}
  G1 {u_clkrst/u_mux_g1}
  G2 {u_clkrst/u_mux_g2 u_clkrst/u_mux_adc_b_rise u_clkrst/u_mux_adc_b_fall}
  G3 {u_clkrst/u_mux_g3 u_clkrst/u_mux_adc_a_rise u_clkrst/u_mux_adc_a_fall u_clkrst/u_mux_spi}
}

# Flops behind a group's roots, as database instance ids. The test modes
# have the one clock scan_clk, so the group is found from the tree.
proc group_flops {roots} {
  set block [ord::get_db_block]
  set flops {}
  set pending {}
  foreach root $roots {
    set inst [$block findInst $root/u_cell]
    if {$inst eq "NULL"} {
      utl::error FLW 71 "group root $root is missing"
    }
    lappend pending [$inst findITerm X]
  }
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
        dict set flops [$inst getId] 1
      } elseif {![$inst isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
  }
  return $flops
}

proc group_mean {group roots} {
  set flops [group_flops $roots]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $flops [[[sta::sta_to_db_pin $pin] getInst] getId]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 72 "no register clocked in $group"
  }
  return [expr {$total / $count}]
}

# The group means are read before any change, at each corner, so the fast
# session shows the chain that the slow one added. Register clock arrivals
# read back after an insertion in the same session still hold the old
# latencies, so the effect there is read from the worst hold slack.
if {$mode eq "capture"} {
  set means {}
  foreach {group roots} $group_roots {
    dict set means $group [group_mean $group $roots]
  }
  puts [format "eco capture means, %s corner: G0 %.3f G1 %.3f G2 %.3f G3 %.3f ns" $corner {*}[dict values $means]]
}

if {$round == 1 && $mode eq "capture" && $corner eq "slow"} {
  set bypass [sta::find_pin u_test/u_mux_g1/u_cell/A0]
  if {$bypass eq ""} {
    utl::error FLW 73 "stagger bypass input u_test/u_mux_g1/u_cell/A0 not found"
  }
  set offset [expr {([dict get $means G0] - [dict get $means G1] +
                     [dict get $means G2] - [dict get $means G3]) / 2.0}]
  set stages [expr {max(0, int(round($offset / $step_delay)))}]
  puts [format "eco capture offset %.3f ns, %d stages of %s" $offset $stages $step_cell]
  set mux [$block findInst u_test/u_mux_g1/u_cell]
  set location [lmap value [$mux getLocation] { ord::dbu_to_microns $value }]
  set loads [list $bypass]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $step_cell -load_pins $loads -location $location \
      -buffer_name capture_delay_$stage -net_name capture_delay_net
    set driver [[[$mux findITerm A0] getNet] getFirstOutput]
    set loads [sta::find_pin "[[$driver getInst] getName]/A"]
  }
  report_worst_slack -min -digits 3
}

# ----------------------------------------------------------------------------
# Slew, load, setup and hold
# ----------------------------------------------------------------------------
# Sign-off times the slow corner at 1.12 times the extracted capacitance,
# which these files already hold, so the margins cover the nets that an
# earlier session added and that are timed without wires.
repair_design -slew_margin 20 -cap_margin 15 -verbose

# repair_design leaves slew misses at SRAM inputs whose wire alone breaks the
# macro's 0.595 ns limit (A_BIST_REN of u_cap_b's SRAM at 0.827 ns from a
# nor3_1 about 400 um away, run route_fifth): with the extracted wires read
# and no estimate it judges the nets by their pins. Each such pin gets a
# buffer beside it, which the old driver reaches over the wire.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set macro_fixes 0
foreach name [slew_violators] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    utl::error FLW 78 "pin $name not found in the timing network"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
    -location [core_point $block [iterm_point $iterm]] \
    -buffer_name macro_slew_$macro_fixes -net_name macro_slew_net_$macro_fixes
  puts "eco: macro input $name buffered at the pin"
  incr macro_fixes
}
puts "eco: $macro_fixes macro inputs buffered for slew"

# Setup and hold are repaired with every changed net estimated from
# placement. With estimates in place, repair_design re-estimates the routed
# nets too and misses the detours that detailed routing took round the
# SRAMs, which is why it runs on the extracted wires above.
estimate_parasitics -placement
read_wires [lsort -unique [concat $earlier [changed_nets $block $pins_before]]]
# Later rounds repair every failing endpoint's path, not only the worst
# tenth: 115 endpoints missed after the first (run eco_fourth).
#
# A cell that repair_timing resizes keeps its nets' routed wires, but from
# then on the session times those nets on the placement estimate, which
# misses their detours: after round 2, the session read +0.047 ns and the
# routed result -0.483 ns, and 11 of the 39 failing paths ran through an
# unchanged net of round 1 (u_fft/u_window_loader, fanout22024 at 1.172 ns,
# run eco_fifth). So the extraction is read again for every net whose pins
# did not change, and the repair goes on from the slack that it then gives,
# for at most three more passes.
if {$corner eq "slow" && $mode eq "flow"} {
  set tns_bound [expr {$round == 1 ? 10 : 100}]
  repair_timing -setup -setup_margin 0.05 -repair_tns $tns_bound -verbose
  for {set pass 1} {$pass <= 3} {incr pass} {
    read_wires [lsort -unique [concat $earlier [changed_nets $block $pins_before]]]
    set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
    puts [format "eco: setup %.3f ns with the unchanged nets extracted again, pass %d" $worst $pass]
    if {$worst >= 0.05} break
    repair_timing -setup -setup_margin 0.05 -repair_tns $tns_bound -verbose
  }
}
# In capture the pad inputs that G3 launches reach registers of G1 through
# the hold cells that the functional repair put at their pads (spi_cs_n at
# -0.290 ns after the offset, run route_fifth). The repair keeps those cells,
# since functional hold at the fast corner needs them.
if {$corner eq "slow" && $mode eq "capture"} {
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
}
unset_dont_use $delay_cells

# Endpoints below a hold slack, as the timer names them
proc hold_violators {slack} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

# A delay cell on each endpoint's own data pin, beside it, where the
# endpoint's setup slack in this session exceeds 2 ns. The database pin is
# found through the timer, since the database keeps the netlist's escapes
# (read_data\[24\]) that the timer's names drop.
set delay_fixes 0
proc delay_at_pins {names} {
  global block corner mode delay_fixes
  set added 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "" || [string match *INF $setup] || $setup < 2.0} {
      puts "eco: hold endpoint $name left, setup slack $setup ns"
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
      -location [core_point $block [iterm_point $iterm]] \
      -buffer_name hold_delay_${corner}_${mode}_$delay_fixes -net_name hold_delay_net_${corner}_${mode}_$delay_fixes
    incr delay_fixes
    incr added
  }
  return $added
}

if {$mode eq "shift"} {
  # In shift, repair_timing -hold put its delay cells where a register's
  # output fans out to the next link's scan input and to functional logic,
  # whose setup a shift session does not time: u_chest_a/hold23638, 0.731 ns
  # on the worst functional path after the third round (run eco_fifth). So a
  # shift session puts each delay cell on the failing endpoint's own pin,
  # the scan data input of a chain link, in up to four steps of one cell.
  for {set step 1} {$step <= 4} {incr step} {
    set pins [hold_violators $::env(ECO_HOLD_MARGIN)]
    if {![llength $pins] || ![delay_at_pins $pins]} break
  }
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
  # repair_timing -hold can stop with a few endpoints left (RSZ-0064: at the
  # fast corner in capture, u_hop_bin_b/skid_data[14] at -0.072 ns, run
  # route_fifth, where its own buffers on a shared net made it worse). Each
  # endpoint still below zero gets a delay cell on its own data pin.
  delay_at_pins [hold_violators 0.0]
}
puts "eco: $delay_fixes hold endpoints given a delay cell"
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

report_state "after, $corner corner, $mode constraints"

# Nets changed in this session, for the sessions that follow
set changed [changed_nets $block $pins_before]
set file [open $changed_file a]
foreach name $changed {
  puts $file $name
}
close $file
puts "eco: [llength $changed] nets changed in this session"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
