# ============================================================================
# read_timing.tcl  Netlist, SPEF and one mode's SDC in OpenSTA
# ============================================================================

foreach library $::env(READ_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design noni_demod
read_spef $::env(READ_SPEF)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a net, or whose net has no load, carries no parasitics
# (the tree builder's dummy loads). A port whose net reaches only its pad
# cell's pad pin has no wire either, because the bond pad is drawn on that
# pin. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

proc net_of {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [get_nets -quiet $name]
  }
  set net [[get_pins $name] net]
  return [expr {$net eq "NULL" ? "" : $net}]
}

set unloaded 0
set bond_pads 0
set unannotated {}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial] && $partial > 0} {
    puts "handoff: $partial drivers partially annotated"
    lappend unannotated partial
  }
  if {![regexp {^ +(\S+)$} $line -> driver]} {
    continue
  }
  set net [net_of $driver]
  if {$net eq ""} {
    incr unloaded
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $loads] + [llength $outputs] == 0} {
    incr unloaded
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $ports] == 1 && [llength $pins] == 1 && [get_name $pins] eq "pad"
      && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pins] ref_name]]} {
    incr bond_pads
    continue
  }
  lappend unannotated $driver
}
set nets [llength [get_nets *]]
puts "handoff: annotation $nets nets, [llength $unannotated] loaded drivers unannotated, $bond_pads bond-pad nets and $unloaded unloaded drivers without wire"
foreach driver [lrange $unannotated 0 9] {
  puts "handoff: unannotated $driver"
}

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

proc figure {args} {
  sta::redirect_string_begin
  {*}$args -digits 3
  return [lindex [sta::redirect_string_end] end]
}
set setup_worst [figure report_worst_slack -max]
set setup_total [figure report_tns -max]
set hold_worst  [figure report_worst_slack -min]
set hold_total  [figure report_tns -min]
puts "handoff: slack [llength [all_clocks]] clocks, setup worst $setup_worst total $setup_total, hold worst $hold_worst total $hold_total ns"

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------
# Taken without derating, as the Liberty views are written
if {[info exists ::env(READ_OUTPUTS)]} {
  unset_timing_derate
  foreach port [get_ports $::env(READ_OUTPUTS)] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_checks -to $port -path_delay max -format full -digits 4
    set report [sta::redirect_string_end]
    if {[regexp {(-?[\d.]+)\s+clock \S+ \(rise edge\)} $report -> edge]
        && [regexp {(-?[\d.]+)\s+data arrival time} $report -> arrival]} {
      puts "handoff: clock-to-output $name [format %.4f [expr {$arrival - $edge}]] ns"
    } else {
      puts "handoff: FAIL no path from a rising clock edge to $name"
    }
  }
}

if {[llength $unannotated]} {
  puts "handoff: FAIL unannotated nets"
}
puts "handoff: done"
