# ============================================================================
# cts_hold.tcl  Fast-corner hold repair after the trees
# ============================================================================
# Run twice through the flow's own environment on the slow-corner repair of
# flow/cts_repair.tcl: first with both corners loaded, so that the repair
# keeps slow-corner setup, then with the fast corner alone for the paths of
# the divided clocks (HOLD_SCOPE=divided, see flow/hold_scope.tcl).
# CTS_HOLD_INPUT and CTS_HOLD_OUTPUT name the databases.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design $::env(CTS_HOLD_INPUT) 4_0_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set final [expr {[info exists ::env(HOLD_SCOPE)] && $::env(HOLD_SCOPE) eq "divided"}]
if {$final} {
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
source $::env(FLOW_DIR)/hold_scope.tcl
hold_scope
estimate_parasitics -placement

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The SRAMs' inputs allow 0.38 ns of slew at the fast corner alone, so the
# limits are repaired again with that corner loaded.
if {!$final} {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose

if {$final} {
  report_metrics 4 "cts final"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(CTS_HOLD_OUTPUT)
