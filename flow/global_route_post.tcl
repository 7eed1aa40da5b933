# ============================================================================
# global_route_post.tcl  Antenna margin after global routing
# ============================================================================

# Detailed routes come out longer than their guides. With a fifth of the
# ratio to spare here, pass D still left 21 nets above the cumulative ratio
# after detailed routing (run route_third), so the margin is 30%.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
