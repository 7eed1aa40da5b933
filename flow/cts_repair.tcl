# ============================================================================
# cts_repair.tcl  Slow-corner repair after the trees
# ============================================================================
# Run through the flow's own environment with the slow corner alone loaded
# (CORNERS=slow), on the balanced and aligned trees (flow/cts_balance.tcl,
# flow/func_align.tcl), under the merged functional and shift constraints
# (4_0_flow.sdc). With both corners loaded, OpenSTA gives the forwarded
# clock's strobe the fast latency against slow data, and repair chases misses
# that no single corner has. Hold at the fast corner follows in
# flow/cts_hold.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_0_aligned.odb 4_0_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Output pad drivers
# ----------------------------------------------------------------------------
# An output pad's input loads about 0.1 pF. Driven by the small gate of the
# scan-out mux, its edge took 1.6 ns and the pad 1.3 ns longer than with a
# sharp edge, and the output bus missed its budget at out_clk by 0.49 ns. Each
# output pad therefore gets a strong buffer of its own, which repair keeps.
# The buffer's name gets a number appended, so each is found as its pad's
# driver. The global connection passes over kept cells, so it runs before
# they are marked.
set pad_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
  set name [$inst getName]_driver
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/c2p] \
    -buffer_name $name -net_name ${name}_net
  foreach iterm [[[$inst findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pad_buffers [$iterm getInst]
    }
  }
}
if {[llength $pad_buffers] != 12} {
  utl::error FLW 53 "[llength $pad_buffers] output pads given a driver, 12 expected"
}
global_connect
foreach inst $pad_buffers {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The first routed chip broke Liberty's slew and load limits on about 2,000
# pins, on long nets between the scan groups' regions that nothing buffered
# after placement, so the limits are repaired here, with margin, ahead of
# timing.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design -slew_margin 24 -cap_margin 24 -verbose
detailed_placement

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# The fanout repair after placement spreads each synchronized reset over
# small buffers, and on the rebuild its recovery paths read -0.82 ns on the
# global routes (run route_fourth), so the trees are built again by position.
# They are built here, ahead of the first global route. Built on the global
# routes, the incremental router kept the old route of each root net: the
# gate ahead of rst_core_n's new trunk buffer, 3 um away, drove 2.37 pF of
# its former tree, and shift recovery read -7.08 ns. insert_buffer legalizes
# each new cell at once, and stopped with signal 8 in the detailed placer
# (pointOffMacro) until the placer had run in the session, which it has above.
source $::env(FLOW_DIR)/reset_tree.tcl
reset_tree::rebuild_all
detailed_placement
estimate_parasitics -placement

# The placement estimate misses the nets that global routing takes round the
# SRAMs, so setup is repaired to a small margin here and to sign-off's spread
# on the global routes (run correlation_first).
set ::env(SETUP_SLACK_MARGIN) 0.05

# The repair spends its first 700 or so iterations on the total slack of
# the worst tenth of the endpoints and only then turns to the worst path.
# Stopped at 300 it left -0.593 ns; let run to 2,000 it reached -0.286 ns by
# iteration 880 and ended there in 231 s (run route_eighth).
repair_timing_helper -max_iterations 2000
detailed_placement

# Rebuffer chains
# The repair strings single-sink rebuffer cells in a row and then stalls on
# them: 26 sg13g2_buf_1 in one chain, 2.9 ns of an offset search path that
# read -0.806 ns after the trees (run route_twelfth). Every link of a chain
# is taken out, and setup is repaired once more without buffering.
source $::env(FLOW_DIR)/rebuffer_links.tcl
set links [rebuffer_links [ord::get_db_block]]
puts "cts: [llength $links] rebuffer cells in chains taken out"
# remove_buffers with no name strips every buffer, clock trees included
if {[llength $links]} {
  remove_buffers {*}$links
  estimate_parasitics -placement
  repair_timing_helper -setup -max_iterations 500 -skip_buffering
  detailed_placement
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_0_slow.odb
