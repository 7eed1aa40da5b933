# ============================================================================
# chain_links.tcl  Hold of every path into a scan input
# ============================================================================

# One entry an SCD pin, worst path only: slack in ns, end pin, start pin,
# launching and capturing clock. The constraints and wires must be loaded.
proc chain_link_paths {} {
  set links {}
  set scan_inputs [get_pins -hierarchical */SCD]
  foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend links [list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] \
      [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
      [get_name [$path target_clk]]]
  }
  return $links
}
