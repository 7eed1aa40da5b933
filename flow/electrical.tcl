# ============================================================================
# electrical.tcl  Slew, load and fanout misses as the timer and sign-off count them
# ============================================================================
# Sourced by the ECO sessions. report_electrical prints the timer's own
# violator lists, then sorts each miss into what sign-off's electrical check
# judges and what it judges otherwise:
#   - fanout: the timer counts antenna diodes as loads, and sign-off's
#     electrical check leaves them aside, so a net is over the limit of 8
#     only if its loads without diodes are;
#   - slew and load at a pad's own pin to its port: sign-off holds the board
#     load to the pad's tables, not to its Liberty limits (the pins listed
#     under [[timing.macro_pin]] in signoff/noni_demod.toml).
# Every other miss is counted as sign-off counts it. The counts are printed
# in one line a check, which begins "electrical".

# The pins of the timer's violator list of one check, each with its limit
# and its value
proc electrical_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -format end
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+\s+)?\(VIOLATED\)} $line -> pin limit value]} {
      lappend rows [list $pin $limit $value]
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 96 "electrical: line of report_check_types -$check not understood: $line"
    }
  }
  return $rows
}

proc electrical_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm eq "" ? "NULL" : $iterm}]
}

# The first ten names of a list, and how many more there are
proc electrical_names {names} {
  if {![llength $names]} {
    return ""
  }
  set text ": [join [lrange $names 0 9] {, }]"
  if {[llength $names] > 10} {
    append text " and [expr {[llength $names] - 10}] more"
  }
  return $text
}

proc report_electrical {label} {
  puts "electrical $label:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  # Fanout without the antenna diodes
  set over {}
  set diodes_only 0
  set rows [electrical_violators max_fanout]
  foreach row $rows {
    lassign $row name limit value
    set iterm [electrical_iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 97 "electrical: fanout pin $name not found in the database"
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] &&
          ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over "$name $loads"
    } else {
      incr diodes_only
    }
  }
  puts [format "electrical fanout: %d over the limit as the timer counts, %d of them only with antenna diodes, %d over it without them%s" \
    [llength $rows] $diodes_only [llength $over] [electrical_names $over]]
  # Slew and load at the pads' pins to their ports
  foreach check {max_slew max_capacitance} {
    set ports {}
    set others {}
    foreach row [electrical_violators $check] {
      set name [lindex $row 0]
      set iterm [electrical_iterm $name]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isPad] && [$iterm getNet] ne "NULL" &&
          [llength [[$iterm getNet] getBTerms]]} {
        lappend ports $name
      } else {
        lappend others $name
      }
    }
    puts [format "electrical %s: %d at pads' pins to their ports, held to the pads' tables at the board load by sign-off, %d elsewhere%s" \
      $check [llength $ports] [llength $others] [electrical_names $others]]
  }
}
