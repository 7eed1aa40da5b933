# ============================================================================
# grt_balance.tcl  Shift-group clock balance on the global routes
# ============================================================================
# Run through the flow's own environment with the slow and fast corners
# loaded (CORNERS="slow fast"), on the global routes of the grt step
# (5_1_0_grt.odb), under the shift constraints. The flow's repair on the
# global routes follows in flow/grt_repair.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/5_1_0_grt.odb
read_sdc [file join $::env(FLOW_DIR) .. constraints shift.sdc]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

if {$::env(CORNERS) ne "slow fast"} {
  utl::error FLW 61 "clock balance needs CORNERS=\"slow fast\", not \"$::env(CORNERS)\""
}

# The platform's wire RC reads the detoured clock nets 0.2 to 0.5 ns short of
# the extraction, so the balance uses the clock RC fitted to it, with the
# extraction's capacitance factor at each corner.
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_rc_scale {slow 1.12 fast 0.88}
source $::env(FLOW_DIR)/clock_rc.tcl

# A pin's late arrival is the slow corner's and its early arrival the fast
# corner's. The early derate is raised to the late one, so that the fast
# figure is the late arrival that the skew check reads there.
set_timing_derate -early 1.05
estimate_parasitics -global_routing

set chain_prefix route_balance
source $::env(FLOW_DIR)/clock_balance.tcl

# The tree builder gives its nets a non-default rule, which the chains'
# nets take over. The incremental router stopped in the fourth round on a
# chain's net with GRT-0183 (heap underflow in the 3D maze route) on the
# reset-tree rebuild of 07c9131, so the clock nets are routed with the
# default rule from here on.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each round measures every group, inserts its chains, legalizes them and
# routes the changed nets again before the next round measures them.
# With global-route parasitics, insert_buffer legalizes each new cell at
# once, and stopped with signal 8 in the detailed placer (pointOffMacro)
# until the placer had run in the session. That first run moves a few cells
# by the padding, so it runs inside the incremental routing as well.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set start [clock seconds]
balance::report before
for {set round 1} {$round <= 5} {incr round} {
  set balance::plan {}
  balance::reset
  foreach {group roots} $group_roots {
    balance::group $roots balance
  }
  if {![llength $balance::plan]} break
  puts "clock balance round $round: [llength $balance::plan] chains planned after [expr {[clock seconds] - $start}] s"
  global_route -start_incremental
  if {$round == 1} {
    detailed_placement
  }
  foreach chain $balance::plan {
    balance::insert_chain {*}$chain
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  balance::report "round $round"
  puts "clock balance round $round: measured after [expr {[clock seconds] - $start}] s"
}
puts "clock balance: $balance::inserted stages in $balance::chains chains"

orfs_write_db $::env(RESULTS_DIR)/5_1_1_grt.odb
