# ============================================================================
# eco_report.tcl  Slack of the ECO result with sign-off's extraction
# ============================================================================
# Run through the flow's own environment with one corner loaded, one mode
# (ECO_MODE) and the corner's copy of the extraction (ECO_SPEF), so that the
# figures can be set beside sign-off's on the same database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_DIR) .. constraints $mode.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(ECO_SPEF)

set stem $::env(REPORTS_DIR)/6_2_eco_${mode}_$::env(CORNERS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $stem.hold.rpt
puts [format "eco report %s %s: setup %.3f ns, hold %.3f ns" $mode $::env(CORNERS) \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
source $::env(FLOW_DIR)/electrical.tcl
report_electrical "$mode $::env(CORNERS)"

# ----------------------------------------------------------------------------
# Chain links in shift
# ----------------------------------------------------------------------------
# Worst hold of the links within a group and of those that cross from one
# group to the next
if {$mode eq "shift"} {
  source $::env(FLOW_DIR)/chain_links.tcl
  set worst {}
  foreach link [chain_link_paths] {
    lassign $link slack end start from to
    set kind [expr {$from eq $to ? "within" : "$from to $to"}]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $end $start]
    }
  }
  foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slack end start
    puts [format "eco link %s %-20s %8.3f ns  %s to %s" $::env(CORNERS) $kind $slack $start $end]
  }
}
