# ============================================================================
# grt_first.tcl  First global route ahead of the balance
# ============================================================================
# Run through the flow's own environment with the slow corner loaded
# (CORNERS=slow). This route may end with overflow, which the balance and
# the repair's full route work off (flow/grt_repair.tcl). The repair's last
# incremental routes stop on any overflow that is left.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

orfs_write_db $::env(RESULTS_DIR)/5_1_0_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
