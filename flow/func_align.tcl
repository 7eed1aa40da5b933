# ============================================================================
# func_align.tcl  Functional clock of the four groups aligned
# ============================================================================
# The shift-group balance evens out each group for shift alone, and in
# functional mode the four group trees, which all carry clk, then arrive
# apart: on the fifth round's rebuild G0 averaged 5.63 ns and G3 3.37 ns at
# the slow corner, and paths from G0 into G3 lost the difference (run
# route_fourth). A chain on the clk input of each early group's root mux
# brings its mean to the latest group's. The scan input of the mux, and so
# shift and capture, stay as they are.
#
# It runs after the balance of the tree stage, on placement wires, and again
# after the balance on the global routes. Without the first, the tree stage
# repaired setup across groups 2.2 ns apart (G0 at 5.28 ns and G3 at 3.05 ns
# on 249e639) and strung 28 rebuffer cells on one offset search path (run
# route_twelfth). FUNC_ALIGN_INPUT and FUNC_ALIGN_OUTPUT name the databases,
# and FUNC_ALIGN_WIRES is placement or global.

set input  $::env(FUNC_ALIGN_INPUT)
set output $::env(FUNC_ALIGN_OUTPUT)
set wires  $::env(FUNC_ALIGN_WIRES)
if {$wires ni {placement global}} {
  error "FUNC_ALIGN_WIRES is \"$wires\", not placement or global"
}

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables [expr {$wires eq "global" ? "grt" : "cts"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$input
read_sdc [file join $::env(FLOW_DIR) .. constraints func.sdc]
source $::env(FLOW_DIR)/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 80 "functional clock alignment needs CORNERS=slow, not \"$::env(CORNERS)\""
}

# Clock wires as in the balance
set clock_rc_scale {slow 1.12}
source $::env(FLOW_DIR)/clock_rc.tcl
set parasitics [expr {$wires eq "global" ? "-global_routing" : "-placement"}]
estimate_parasitics $parasitics

# ----------------------------------------------------------------------------
# Group means
# ----------------------------------------------------------------------------
proc group_mean {group} {
  set mux [[ord::get_db_block] findInst u_clkrst/u_mux_g$group/u_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 81 "no root mux u_clkrst/u_mux_g$group"
  }
  set total 0.0
  set count 0
  foreach name [noni::clock_sinks [[$mux findITerm X] getNet]] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || [string match *INF $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count < 1000} {
    utl::error FLW 82 "group G$group has $count timed clock pins"
  }
  return [expr {$total / $count}]
}

set means {}
foreach group {0 1 2 3} {
  dict set means $group [group_mean $group]
}
puts [format "func align before: G0 %.3f G1 %.3f G2 %.3f G3 %.3f ns" {*}[dict values $means]]
set latest [tcl::mathfunc::max {*}[dict values $means]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# sg13g2_buf_4 adds about 0.145 ns a stage at the slow corner, as in the
# balance; a group closer than half a stage gets none.
set step_cell  sg13g2_buf_4
set step_delay 0.145
set block [ord::get_db_block]

if {$wires eq "global"} {
  global_route -start_incremental
}
detailed_placement
foreach group {0 1 2 3} {
  set offset [expr {$latest - [dict get $means $group]}]
  set stages [expr {int(round($offset / $step_delay))}]
  puts [format "func align G%d: offset %.3f ns, %d stages" $group $offset $stages]
  if {!$stages} continue
  set mux [$block findInst u_clkrst/u_mux_g$group/u_cell]
  set location [lmap value [$mux getLocation] { ord::dbu_to_microns $value }]
  set loads [sta::find_pin u_clkrst/u_mux_g$group/u_cell/A0]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $step_cell -load_pins $loads -location $location \
      -buffer_name func_align_g${group}_$stage -net_name func_align_g${group}_net
    set driver [[[$mux findITerm A0] getNet] getFirstOutput]
    set loads [sta::find_pin "[[$driver getInst] getName]/A"]
  }
}
detailed_placement
if {$wires eq "global"} {
  global_route -end_incremental -allow_congestion
}

# Register arrivals read back in the same session still hold the old
# latencies, so the check is the worst setup slack and the next session's log.
estimate_parasitics $parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/$output
