# ============================================================================
# hold_scope.tcl  Paths that a hold repair session may time
# ============================================================================
# With two corners loaded, a divided clock's latency up to its divider is the
# slow corner's at both, so the crossings between clk and out_reg_clk read
# hold misses of up to -4.796 ns that each corner alone does not have
# (+0.107 ns at the fast corner, run eco_eighth). A two-corner session leaves
# every path of the divided clocks out, and a fast session with HOLD_SCOPE
# set to divided repairs those paths alone. These exceptions are the
# session's own and are never written to an SDC.
proc hold_scope {} {
  set divided [get_clocks -quiet {out_reg_clk out_clk}]
  if {![llength $divided]} {
    return
  }
  if {[llength $::env(CORNERS)] > 1} {
    set_false_path -from $divided
    set_false_path -to $divided
  } elseif {[info exists ::env(HOLD_SCOPE)] && $::env(HOLD_SCOPE) eq "divided"} {
    set names [lmap clock $divided { get_name $clock }]
    set others [lmap clock [all_clocks] {
      expr {[get_name $clock] in $names ? [continue] : $clock}
    }]
    set_false_path -hold -from $others -to $others
  }
}
