# ============================================================================
# eco_repair.tcl  Slew, load and timing repair on the routed chip
# ============================================================================
# Run through the flow's own environment with the slow corner alone loaded,
# in a flow variant of its own whose results folder holds copies of the
# routed 6_1_fill.odb, its .sdc and the extracted 6_final.spef.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# The extraction gives each net its nominal capacitance, and sign-off times
# the slow corner at 1.12 times that, so the margins stand above 12%.
remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 10 -verbose
repair_timing -hold -hold_margin 0.15 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires and are routed
# again; the rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 30 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
