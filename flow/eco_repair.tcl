# ============================================================================
# eco_repair.tcl  Repair session on the routed chip
# ============================================================================
# Run through the flow's own environment with one corner loaded (CORNERS),
# under one set of constraints (ECO_MODE: flow, the merged functional and
# shift constraints, or capture). It reads ECO_INPUT and writes ECO_OUTPUT
# in the flow variant's results, placed but not yet routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# The nets that a session changes are timed from placement until they are
# routed, with the wire RC fitted to sign-off's extraction rather than the
# platform's, whose Metal5 capacitance reads 2.5 times low.
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(FLOW_DIR)/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

set corner $::env(CORNERS)
set mode   $::env(ECO_MODE)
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
  set filtered $::env(RESULTS_DIR)/6_0_eco_session.spef
  puts [exec python3 $::env(FLOW_DIR)/eco_spef_filter.py --spef $spef --nets $list --output $filtered]
  return $filtered
}

# ----------------------------------------------------------------------------
# Rebuffer chains (slow corner, merged constraints)
# ----------------------------------------------------------------------------
# The setup repair on the global routes strings up to 16 single-sink rebuffer
# cells in a row on the offset search's paths, about 2 ns of the rebuild's
# worst path, and then stalls on it (run route_fifth). Every rebuffer cell
# whose one load is another rebuffer cell is taken out before any repair, so
# that each chain keeps its last cell.
proc rebuffer_links {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[string match rebuffer* [lindex [split [$next getName] /] end]] &&
        [regexp {^sg13g2_buf_[0-9]+$} [[$next getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

if {$mode eq "flow" && $corner eq "slow"} {
  set links [rebuffer_links $block]
  puts "eco: [llength $links] rebuffer cells in chains taken out"
  # remove_buffers with no name strips every buffer, clock trees included
  if {[llength $links]} {
    remove_buffers {*}$links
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
read_spef [extracted_wires $corner [concat $earlier [changed_nets $block $pins_before]]]

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state "before, $corner corner, $mode constraints"

# Cells and masters before this session, so that only new and resized cells
# move at legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Reset distribution (slow corner, merged constraints)
# ----------------------------------------------------------------------------
# The global-route stage builds the trees by position. Building one again
# after detailed routing reroutes every net in it (8,949 changed nets on
# pass D, whose reroute did not converge), so a tree is built again only
# where it holds a buffer that the stage did not place.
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

proc group_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap one [get_property $pin clocks] { get_name $one }] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 72 "no register clocked by $clock"
  }
  return [expr {$total / $count}]
}

# The group means are read before any change, at each corner, so the fast
# session shows the chain that the slow one added. Register clock arrivals
# read back after an insertion in the same session still hold the old
# latencies, so the effect there is read from the worst hold slack.
if {$mode eq "capture"} {
  set means {}
  foreach clock {scan_g0 scan_g1 scan_g2 scan_g3} {
    dict set means $clock [group_mean $clock]
  }
  puts [format "eco capture means, %s corner: G0 %.3f G1 %.3f G2 %.3f G3 %.3f ns" $corner {*}[dict values $means]]
}

if {$mode eq "capture" && $corner eq "slow"} {
  set bypass [sta::find_pin u_test/u_mux_g1/u_cell/A0]
  if {$bypass eq ""} {
    utl::error FLW 73 "stagger bypass input u_test/u_mux_g1/u_cell/A0 not found"
  }
  set offset [expr {([dict get $means scan_g0] - [dict get $means scan_g1] +
                     [dict get $means scan_g2] - [dict get $means scan_g3]) / 2.0}]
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

# Setup and hold are repaired with every changed net estimated from
# placement. With estimates in place, repair_design re-estimates the routed
# nets too and misses the detours that detailed routing took round the
# SRAMs, which is why it runs on the extracted wires above.
estimate_parasitics -placement
read_spef [extracted_wires $corner [lsort -unique [concat $earlier [changed_nets $block $pins_before]]]]
if {$corner eq "slow" && $mode eq "flow"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 10 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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
