# ============================================================================
# handoff_liberty.tcl  Timing view of the chip at one corner
# ============================================================================

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_PLAIN_ODB)

# The names hold the flat netlist's slashes, so the SPEF is read with its
# own divider.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# A timing view relates an output only to an input pin, and an arc from the
# forwarded clock's own port is dropped by every reader. out_clk is therefore
# modelled as an output launched by clk.
delete_generated_clock [get_clocks out_clk]
set_output_delay -clock clk -max 0.0 [get_ports out_clk]
set_output_delay -clock clk -min 0.0 [get_ports out_clk]

set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name noni_demod $liberty

# ----------------------------------------------------------------------------
# Output bus arcs
# ----------------------------------------------------------------------------
# write_timing_model relates a register's output only to a clock whose source
# is a port, so it writes no arc for the bus registers on out_reg_clk. Their
# arcs from clk are taken from timing reports instead: at each load of the
# view's table, the latest arrival at the port less the launching edge of
# out_reg_clk, whose propagated latency runs from clk through the divider.
# Derating is left out, as write_timing_model leaves it out. The bus is timed
# against clk here, because its own output delays went with out_clk. The
# transition is read at the port, in the view's 20 to 80% thresholds, where
# the tool's own arcs carry the pad's 10 to 90% figure.
unset_timing_derate

set file [open $liberty]
set model [read $file]
close $file

# Load axis of the tool's own out_clk arc, whose pad cell drives the bus too
if {![regexp {pin\("out_clk"\) \{[^\}]*?timing\(\) \{[^\}]*?cell_rise\((\w+)\) \{\s*index_1\("([^"]+)"\)} \
        $model -> template index]} {
  error "handoff: no load axis on the out_clk arc of $liberty"
}
set loads [lmap value [split $index ,] {string trim $value}]

proc bus_arrival {port transition} {
  sta::redirect_string_begin
  report_checks -${transition}_to [get_ports $port] -path_delay max -format full -fields slew -digits 5
  set report [sta::redirect_string_end]
  set slew ""
  foreach line [split $report \n] {
    if {[lrange $line end-1 end] eq [list $port (out)]} {
      set slew [lindex $line 0]
    }
  }
  if {![regexp {(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $report -> edge clock sense]
      || ![regexp {(-?[\d.]+)\s+data arrival time} $report -> arrival] || ![string is double -strict $slew]} {
    error "handoff: no $transition path from a register to $port\n$report"
  }
  if {$clock ne "out_reg_clk" || $sense ne "rise"} {
    error "handoff: $port is launched by the $sense edge of $clock, not by out_reg_clk rising"
  }
  return [list [format %.5f [expr {$arrival - $edge}]] [format %.5f $slew]]
}

set bus [concat out_valid [lmap bit {7 6 5 4 3 2 1 0} {format {out_data[%d]} $bit}]]
set_output_delay -clock clk 0.0 [get_ports $bus]
foreach load $loads {
  set_load $load [get_ports $bus]
  foreach port $bus {
    foreach transition {rise fall} {
      lassign [bus_arrival $port $transition] delay slew
      lappend table($port,cell_$transition) $delay
      lappend table($port,${transition}_transition) $slew
    }
  }
}

proc group {name template index values} {
  return [join [list \
    "        $name\($template\) \{" \
    "          index_1(\"$index\");" \
    "          values(\"[join $values ,]\");" \
    "        \}"] \n]
}

foreach port $bus {
  set header "pin(\"$port\") \{"
  set start [string first $header $model]
  set end [string first "\}" $model $start]
  set inner [string first "\{" $model [expr {$start + [string length $header]}]]
  if {$start < 0 || ($inner >= 0 && $inner < $end)} {
    error "handoff: $port is missing from $liberty or already has an arc"
  }
  set lines [list \
    "      timing() \{" \
    "        related_pin : \"clk\";" \
    "        timing_type : rising_edge;"]
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    lappend lines [group $name $template $index $table($port,$name)]
  }
  lappend lines "      \}" "    "
  set model [string replace $model [expr {[string last \n $model $end] + 1}] [expr {$end - 1}] [join $lines \n]]
  puts "handoff: $port from clk [lindex $table($port,cell_rise) 0] to [lindex $table($port,cell_rise) end] ns\
    rising, [lindex $table($port,cell_fall) 0] to [lindex $table($port,cell_fall) end] ns falling"
}

set file [open $liberty w]
puts -nonewline $file $model
close $file
