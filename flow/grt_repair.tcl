# ============================================================================
# grt_repair.tcl  Repair on the global routes after the balance
# ============================================================================
# Run through the flow's own environment with the slow corner loaded
# (CORNERS=slow), on the balanced and aligned global routes (5_1_2_grt.odb). The steps
# are the flow's own repair at global routing, which the grt step skips so
# that it works on the balanced trees.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_2_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# Setup first, then hold, so that the setup result is saved and its paths
# are read before the hold repair. With 500 iterations the rebuild's repair
# was still gaining (-0.553 ns at 200, -0.471 ns at 557; run route_fourth),
# so the bound is 1500.
repair_timing_helper -setup -max_iterations 1500
global_route -start_incremental
detailed_placement

# The incremental router can stop on overflow where the repair crowds a spot
# (GRT-0116 after the setup repair of aff5110). A full route of the same
# placement ends with none, but detours nets round the transform's SRAM
# (-2.390 ns against -0.718 ns), so slew, load and setup are repaired again
# on the full route, whose smaller changes the incremental router then takes.
# On the timing-driven placement of 1e698e7 the full route still held
# overflow after 30 iterations, at the macros' edges, so it may run longer and
# leave some to the repairs that follow. The incremental routes after them
# stop on any overflow that is left.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup -max_iterations 500
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/5_1_3_grt_setup.odb
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -digits 3 \
  > $::env(REPORTS_DIR)/5_1_setup_paths.rpt
report_tns -digits 3
report_worst_slack -max -digits 3

repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas and result
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/global_route_post.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
