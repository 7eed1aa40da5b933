# ============================================================================
# eco_patch.tcl  Last ECO round: sizing and targeted repairs on the extraction
# ============================================================================
# Run through the flow's own environment on the last repair round's routed
# and filled result (6_0_eco_in.odb), with one corner loaded (CORNERS) and
# one mode's constraints (ECO_MODE: func, mbist, shift or capture).
#
# The repair rounds time every net that they change on the placement
# estimate, which routing round the SRAMs exceeds by up to 4.8 times, and
# the fast-corner hold sessions check setup at their own corner only: after
# the third round the slow corner missed setup by 0.183 ns at 11 endpoints,
# behind a hold cell of the shift session on a functional path
# (u_chest_a/hold23638, 0.731 ns) and a weak nand4_1 driving a routed net
# (u_chest_a/u_search/_3488_, 0.697 ns), with one pad's slew and two
# sg13g2_buf_1 loads over their limits (run eco_fifth). This round makes
# only changes that keep every net's routed wire, so that it is timed on the
# extraction throughout:
#   - cells resized (same function, stronger drive), on failing setup paths
#     and at slew and load misses;
#   - a delay cell on a failing setup path, or at a slew or load miss, made
#     a buffer, where every hold path through it keeps its margin without
#     its delay, or where the pins that need the delay are scan data inputs,
#     which then get a delay cell of their own beside them;
#   - a weak driver of a long routed net given a buffer beside it, which
#     takes over the wire and its extracted parasitics;
#   - an SRAM's output over its slew or load limit given a buffer in the
#     free sites nearest its pin, which takes over the wire in the same way.
# A cell is resized only where the worst hold slack through its output, at
# the fast corner in every mode, is at least ECO_PATCH_HOLD_GUARD: those
# slacks come from survey sessions (ECO_SURVEY set), one a mode, at the fast
# corner, which write them to a file and change nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/electrical.tcl
set_dont_use $::env(DONT_USE_CELLS)
# As in the repair rounds (eco_repair.tcl): no new or resized cell is an
# sg13g2_buf_1 or sg13g2_buf_2.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

set corner $::env(CORNERS)
set mode   $::env(ECO_MODE)
set block  [ord::get_db_block]
if {[lsearch -exact {func mbist shift capture} $mode] < 0} {
  utl::error FLW 90 "ECO_MODE is $mode, not a sign-off mode"
}

set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_DIR) .. constraints $mode.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The database pin of a pin named as the timer reports it. The database
# keeps the netlist's escapes (read_data\[24\]), which the timer's names
# drop, so the name is looked up through the timer.
proc db_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq ""} {
    return NULL
  }
  return $iterm
}

# Standard cells that a patch may touch: not a macro, pad, filler, tap,
# diode or dont_touch cell, and not on a clock network.
proc patchable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  if {[$inst isDoNotTouch] || ![string match sg13g2_* [$master getName]]} {
    return 0
  }
  if {[regexp {^sg13g2_(antenna|fill|decap|tiehi|tielo)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [pin_name $iterm]]
      if {$pin ne "" && [sta::is_clock $pin]} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Survey session: worst hold slack through every pin, fast corner, one mode
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_SURVEY)]} {
  read_spef $::env(RESULTS_DIR)/6_0_eco_in_$corner.spef
  set worst [sta::worst_slack_cmd min]
  set file [open $::env(ECO_SURVEY) w]
  puts $file "# eco survey $mode $corner: worst hold slack [format %.4f [expr {$worst * 1e9}]] ns"
  # Each line is a Tcl list, so that the database's escapes in a name
  # (read_data\[24\]) survive the reading; written as plain text, every
  # register's pins were lost to the patch session (run eco_sixth).
  set pins 0
  foreach inst [$block getInsts] {
    if {![patchable $inst]} continue
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set name [pin_name $iterm]
      set pin [sta::find_pin $name]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || [string match *INF $slack]} continue
      puts $file [list pin $name $slack]
      incr pins
    }
    # The fast-corner delay of each hold cell, input to output
    if {[string match sg13g2_dlygate* $master]} {
      set in  [sta::find_pin "[$inst getName]/A"]
      set out [sta::find_pin "[$inst getName]/X"]
      set delays {}
      foreach edge {rise fall} {
        set a [get_property $in arrival_min_$edge]
        set b [get_property $out arrival_min_$edge]
        if {$a ne "" && $b ne "" && ![string match *INF $a] && ![string match *INF $b]} {
          lappend delays [expr {$b - $a}]
        }
      }
      if {[llength $delays]} {
        puts $file [list delay [$inst getName] [tcl::mathfunc::max {*}$delays]]
      }
    }
  }
  close $file
  puts "eco survey $mode $corner: $pins pins written to $::env(ECO_SURVEY)"
  exit
}

# ----------------------------------------------------------------------------
# Patch session (slow corner)
# ----------------------------------------------------------------------------
if {$corner ne "slow"} {
  utl::error FLW 91 "the patch session runs at the slow corner, not $corner"
}
set guard  $::env(ECO_PATCH_HOLD_GUARD)
set margin $::env(ECO_PATCH_SETUP_MARGIN)

# Worst fast-corner hold slack through each pin over the surveyed modes, and
# each hold cell's fast-corner delay
set hold_slack {}
set hold_delay {}
set surveys [lsearch -all -inline -not -exact [split $::env(ECO_SURVEYS)] ""]
if {![llength $surveys]} {
  utl::error FLW 92 "no survey files given in ECO_SURVEYS"
}
foreach survey $surveys {
  set file [open $survey]
  set header [gets $file]
  if {![string match "# eco survey *" $header]} {
    utl::error FLW 93 "$survey is not a survey file"
  }
  puts "eco patch reads [string range $header 2 end]"
  while {[gets $file line] >= 0} {
    lassign $line kind name value
    if {$kind eq "pin"} {
      if {![dict exists $hold_slack $name] || $value < [dict get $hold_slack $name]} {
        dict set hold_slack $name $value
      }
    } elseif {$kind eq "delay"} {
      if {![dict exists $hold_delay $name] || $value > [dict get $hold_delay $name]} {
        dict set hold_delay $name $value
      }
    } else {
      utl::error FLW 94 "$survey: line not understood: $line"
    }
  }
  close $file
}
puts "eco patch: [dict size $hold_slack] pins and [dict size $hold_delay] hold cells surveyed"

# Cells and masters before the patch, so that only new and resized cells
# move at legalization
set before {}
set before_location {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}

# No placement estimate is set up: a resized cell keeps its nets and their
# extracted parasitics, where under an estimate the tool would time them
# from placement again. A new net (a pad's buffer, a hold cell beside a scan
# input) is timed with its pins alone until it is routed; each is placed
# beside the pin that it drives or is driven by.
remove_fillers
read_spef $::env(RESULTS_DIR)/6_0_eco_in_$corner.spef

proc report_state {label} {
  puts "eco patch $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_electrical $label
}
report_state "before, $corner corner, $mode constraints"

proc worst_setup {} { return [expr {[sta::worst_slack_cmd max] * 1e9}] }
proc total_setup {} { return [expr {[sta::total_negative_slack_cmd max] * 1e9}] }

# A change is scored by the total and worst setup slack and the slack of the
# endpoint whose path it serves. It is kept when none of the three falls by
# more than 0.5 ps and one of them rises by more, so that the repair goes on
# to the margin once the total is zero.
proc score {endpoint} {
  set slack [get_property [sta::find_pin $endpoint] slack_max]
  return [list [total_setup] [worst_setup] $slack]
}
proc better {old new} {
  set gain 0
  foreach a $old b $new {
    if {$b < $a - 0.0005} {
      return 0
    }
    if {$b > $a + 0.0005} {
      set gain 1
    }
  }
  return $gain
}

# Drive strengths of each function: sg13g2_<function>_<drive>
# (set_dont_use is the resizer's and leaves the Liberty cells unmarked, so
# the patterns are matched here.)
set barred [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2]
set drives {}
foreach cell [get_lib_cells */sg13g2_*] {
  set name [get_name $cell]
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> stem drive]} continue
  set usable 1
  foreach pattern $barred {
    if {[string match $pattern $name]} {
      set usable 0
    }
  }
  if {$usable} {
    dict lappend drives $stem $drive
  }
}

# Stronger cells of the same function than the instance's master, weakest first
proc stronger {inst} {
  global drives
  set master [[$inst getMaster] getName]
  # A delay cell's stronger cells are the buffers
  if {[string match sg13g2_dlygate* $master]} {
    return [lmap drive [lsort -integer [dict get $drives sg13g2_buf]] { expr {"sg13g2_buf_$drive"} }]
  }
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> stem drive] || ![dict exists $drives $stem]} {
    return {}
  }
  set names {}
  foreach other [lsort -integer -unique [dict get $drives $stem]] {
    if {$other > $drive} {
      lappend names ${stem}_$other
    }
  }
  return $names
}

# Worst fast-corner hold slack through an instance's outputs; a cell whose
# outputs no survey timed gets none and is not resized.
proc output_hold {inst} {
  global hold_slack
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [pin_name $iterm]
    if {[dict exists $hold_slack $name]} {
      set slack [dict get $hold_slack $name]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Room in the rows
# ----------------------------------------------------------------------------
# A stronger cell is wider, and legalization moved some by up to 194 um in
# the crowded search logic, away from their routed nets (run eco_sixth). So
# a cell is resized only where the free sites beside it in its row take the
# extra width, and it is placed there at once. Each row holds the spans of
# its cells, with the gaps between row segments as spans of their own.
proc build_rows {block} {
  set rows {}
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  dict for {y spans} $segments {
    set spans [lsort -integer -index 0 $spans]
    set list [list [list -1000000000 [lindex $spans 0 0] ""]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend list [list [lindex $spans [expr {$i - 1}] 1] [lindex $spans $i 0] ""]
    }
    lappend list [list [lindex $spans end 1] 1000000000 ""]
    dict set rows $y $list
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$inst getName]]
    if {[dict exists $rows [$box yMin]] && [$box yMax] - [$box yMin] <= $height} {
      dict lappend rows [$box yMin] $entry
      continue
    }
    dict for {y list} $rows {
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y $entry
      }
    }
  }
  dict for {y list} $rows {
    dict set rows $y [lsort -integer -index 0 $list]
  }
  return $rows
}
set rows [build_rows $block]

# A neighbour may be pushed along its row, by a few sites, unless it is
# dont_touch (the scan delay line and group clock cells), fixed, or not a
# standard cell: tie cells, diodes and clock buffers are pushed too, and
# their nets are routed again with the rest. In the search logic, tie cells
# and clock buffers stood beside each buffer that the first trial of this
# round could not resize (run eco_sixth). The gaps between row segments
# never move.
proc movable {name} {
  global movable_cache
  if {$name eq ""} {
    return 0
  }
  if {![info exists movable_cache($name)]} {
    set inst [[ord::get_db_block] findInst $name]
    set movable_cache($name) [expr {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" &&
      ![$inst isDoNotTouch] && [string match sg13g2_* [[$inst getMaster] getName]] &&
      ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]}]
  }
  return $movable_cache($name)
}

# A plan that widens the instance to the master in its row: a list of
# instance names and new x, the instance first, taking the free sites to its
# right and then to its left, and pushing at most 24 neighbours each way
# into the gaps beyond them; "" where the sites within reach do not suffice.
proc room_for {inst master_name {extra 0}} {
  global rows
  set master [[ord::get_db] findMaster $master_name]
  set box [$inst getBBox]
  set y [$box yMin]
  if {$master eq "NULL" || ![dict exists $rows $y]} {
    return ""
  }
  set list [dict get $rows $y]
  set index [lsearch -exact -index 2 $list [$inst getName]]
  if {$index <= 0 || $index >= [llength $list] - 1} {
    return ""
  }
  set need [expr {[$master getWidth] + $extra - ([$box xMax] - [$box xMin])}]
  # Free sites within reach on each side
  set free_right 0
  set edge [$box xMax]
  for {set j [expr {$index + 1}]; set count 0} {$j < [llength $list] && $count <= 24} {incr j; incr count} {
    lassign [lindex $list $j] x0 x1 name
    incr free_right [expr {max(0, $x0 - $edge)}]
    if {![movable $name]} break
    set edge $x1
  }
  set free_left 0
  set edge [$box xMin]
  for {set j [expr {$index - 1}]; set count 0} {$j >= 0 && $count <= 24} {incr j -1; incr count} {
    lassign [lindex $list $j] x0 x1 name
    incr free_left [expr {max(0, $edge - $x1)}]
    if {![movable $name]} break
    set edge $x0
  }
  if {$need > $free_right + $free_left} {
    return ""
  }
  set need_right [expr {min($need, $free_right)}]
  set need_left  [expr {$need - $need_right}]
  set x [expr {[$box xMin] - $need_left}]
  set plan [list [list [$inst getName] $x]]
  # Push right neighbours
  set cursor [expr {$x + [$master getWidth] + $extra}]
  for {set j [expr {$index + 1}]} {$j < [llength $list]} {incr j} {
    lassign [lindex $list $j] x0 x1 name
    if {$x0 >= $cursor} break
    lappend plan [list $name $cursor]
    set cursor [expr {$cursor + $x1 - $x0}]
  }
  # Push left neighbours
  set cursor $x
  for {set j [expr {$index - 1}]} {$j >= 0} {incr j -1} {
    lassign [lindex $list $j] x0 x1 name
    if {$x1 <= $cursor} break
    set width [expr {$x1 - $x0}]
    lappend plan [list $name [expr {$cursor - $width}]]
    set cursor [expr {$cursor - $width}]
  }
  return $plan
}

# Moves the instances of a plan and records their spans in the row; returns
# the plan that undoes it
proc apply_plan {plan} {
  global rows
  set block [ord::get_db_block]
  set undo {}
  foreach step $plan {
    lassign $step name x
    set inst [$block findInst $name]
    lassign [$inst getLocation] old_x y
    lappend undo [list $name $old_x]
    $inst setLocation $x $y
  }
  foreach step $plan {
    set inst [$block findInst [lindex $step 0]]
    set box [$inst getBBox]
    set list [dict get $rows [$box yMin]]
    set index [lsearch -exact -index 2 $list [$inst getName]]
    lset list $index [list [$box xMin] [$box xMax] [$inst getName]]
    dict set rows [$box yMin] $list
  }
  return $undo
}

set resized 0
# Resize an instance to each stronger master in turn that its row has room
# for, and keep the first that improves the score, or none.
proc try_resize {inst endpoint delay} {
  global guard resized weak_drivers
  set hold [output_hold $inst]
  if {$hold eq "" || $hold < $guard} {
    puts "eco patch: [$inst getName] not resized, fast-corner hold through it [expr {$hold eq "" ? "not surveyed" : "$hold ns"}]"
    return 0
  }
  set old [[$inst getMaster] getName]
  set before [score $endpoint]
  set candidates [stronger $inst]
  # A stage of 0.45 ns or more whose driver has no stronger cell, or no room
  # for one, is buffered at the end of the pass. The threshold is an
  # estimate, not a measurement: the driver into the buffer's input and the
  # sg13g2_buf_4 into tens of fF take about 0.3 ns together at the slow
  # corner by the Liberty tables, so a faster stage would gain little.
  if {$delay >= 0.45 && (![llength $candidates] || [room_for $inst [lindex $candidates 0]] eq "")} {
    dict set weak_drivers [$inst getName] $delay
  }
  foreach new $candidates {
    set plan [room_for $inst $new]
    if {$plan eq ""} {
      puts "eco patch: [$inst getName] not resized to $new, no room in its row"
      break
    }
    replace_cell [$inst getName] $new
    set undo [apply_plan $plan]
    set after [score $endpoint]
    if {[better $before $after]} {
      puts [format "eco patch: %s %s to %s for %s, setup %.3f to %.3f ns, total %.3f to %.3f ns" \
        [$inst getName] $old $new $endpoint [lindex $before 1] [lindex $after 1] \
        [lindex $before 0] [lindex $after 0]]
      incr resized
      return 1
    }
    replace_cell [$inst getName] $old
    apply_plan $undo
  }
  return 0
}

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
# The pins of one check's violator list (electrical.tcl)
proc violators {check} {
  return [lsort -unique [lmap row [electrical_violators $check] { lindex $row 0 }]]
}

proc driver_of {block name} {
  set iterm [db_iterm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

set macro_outputs {}
foreach check {max_slew max_capacitance} {
  foreach name [violators $check] {
    # An earlier repair on the same net may have mended this pin
    if {[lsearch -exact [violators $check] $name] < 0} continue
    set driver [driver_of $block $name]
    if {$driver eq "NULL"} {
      puts "eco patch: $check at $name left, no driver"
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      # A pad's own output to its bond pad is the chip's port, which
      # sign-off judges at the board load by its own limits.
      if {[llength [[$driver getNet] getBTerms]]} {
        puts "eco patch: $check at $name left, a pad's output to the port"
        continue
      }
      # A pad's core output is not buffered here: in the trial of run
      # eco_sixth a new sg13g2_buf_16 beside the scan_clk pad, which the
      # legalization put about 190 um from the pad's pin, left 100 router
      # violations (shorts to VDD and VSS on the pad's core net between the
      # core's edge and u_cap_a's SRAM) and sign-off's routing failed.
      puts "eco patch: $check at $name left, a pad's core output"
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      # A macro's output is buffered beside its pin once the buffer
      # procedures below are defined.
      dict set macro_outputs [pin_name $driver] $driver
      puts "eco patch: $check at $name, the macro's output [pin_name $driver] to be buffered beside its pin"
      continue
    }
    if {![patchable $inst]} {
      puts "eco patch: $check at $name left, driver [$inst getName] not patchable"
      continue
    }
    # Stronger drivers in turn until the pin no longer breaks the limit. A
    # delay cell becomes a buffer only where the hold paths through it keep
    # the guard without its delay.
    set old [[$inst getMaster] getName]
    set hold [output_hold $inst]
    if {[string match sg13g2_dlygate* $old] && $hold ne ""} {
      set delay [expr {[dict exists $hold_delay [$inst getName]] ? [dict get $hold_delay [$inst getName]] : 1e9}]
      set hold [expr {$hold - $delay}]
    }
    if {$hold eq "" || $hold < $guard} {
      puts "eco patch: $check at $name left, hold through [$inst getName] is $hold ns"
      continue
    }
    set fixed 0
    foreach new [stronger $inst] {
      set plan [room_for $inst $new]
      if {$plan eq ""} break
      replace_cell [$inst getName] $new
      set undo [apply_plan $plan]
      if {[lsearch -exact [violators $check] $name] < 0} {
        puts "eco patch: $check at $name, [$inst getName] $old to $new"
        incr resized
        set fixed 1
        break
      }
      replace_cell [$inst getName] $old
      apply_plan $undo
    }
    if {!$fixed} {
      puts "eco patch: $check at $name left, no stronger [$inst getName] serves in the room beside it"
    }
  }
}

# ----------------------------------------------------------------------------
# Hold cells on failing setup paths
# ----------------------------------------------------------------------------
# The pins that a cell's output reaches through buffers alone
proc buffer_leaves {iterm depth} {
  set leaves {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$depth > 0 && [regexp {^sg13g2_buf_[0-9]+$} $master]} {
      lappend leaves {*}[buffer_leaves [$inst findITerm X] [expr {$depth - 1}]]
    } else {
      lappend leaves $load
    }
  }
  return $leaves
}

set relocated 0
# A hold cell becomes a buffer when every pin behind it keeps a hold slack
# of the guard without its fast-corner delay, except scan data inputs, each
# of which then gets a delay cell of the same kind beside it.
proc relocate_hold {block inst endpoint} {
  global hold_slack hold_delay guard relocated
  set name [$inst getName]
  if {![dict exists $hold_delay $name]} {
    return 0
  }
  set delay [dict get $hold_delay $name]
  set master [[$inst getMaster] getName]
  set needy {}
  # Every hold path through the cell keeps the guard without its delay: no
  # pin behind it needs a delay cell of its own.
  set leaves [buffer_leaves [$inst findITerm X] 3]
  set through ""
  if {[dict exists $hold_slack $name/X]} {
    set through [dict get $hold_slack $name/X]
  }
  if {$through ne "" && $through - $delay >= $guard} {
    set leaves {}
  }
  foreach leaf $leaves {
    set pin [pin_name $leaf]
    if {![dict exists $hold_slack $pin]} continue
    set slack [dict get $hold_slack $pin]
    if {$slack - $delay >= $guard} continue
    if {[[$leaf getMTerm] getName] ne "SCD"} {
      puts [format "eco patch: delay cell %s kept, %s at %.3f ns needs its %.3f ns" $name $pin $slack $delay]
      return 0
    }
    lappend needy $leaf
  }
  set before [score $endpoint]
  replace_cell $name sg13g2_buf_4
  set added {}
  foreach leaf $needy {
    set box [$leaf getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set cell_name hold_patch_$relocated
    insert_buffer -buffer_cell $master -load_pins [list [sta::find_pin [pin_name $leaf]]] \
      -location $location -buffer_name $cell_name -net_name ${cell_name}_net
    lappend added $cell_name
    incr relocated
  }
  set after [score $endpoint]
  if {[better $before $after]} {
    puts [format "eco patch: delay cell %s made sg13g2_buf_4, %d scan inputs given %s, setup %.3f to %.3f ns, total %.3f to %.3f ns" \
      $name [llength $needy] $master [lindex $before 1] [lindex $after 1] [lindex $before 0] [lindex $after 0]]
    return 1
  }
  if {[llength $added]} {
    remove_buffers {*}$added
  }
  replace_cell $name $master
  puts [format "eco patch: delay cell %s kept, setup not improved (%.3f ns total)" $name [lindex $after 0]]
  return 0
}

# ----------------------------------------------------------------------------
# Setup: failing paths, their stages by delay
# ----------------------------------------------------------------------------
proc failing_paths {margin} {
  return [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
}

# A path's endpoint and its points (pin name, direction, arrival), read as
# plain data: a path goes stale once timing is queried or the netlist
# changes, so every path of a pass is read before anything else is asked.
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [sta::pin_direction $pin] [get_property $point arrival]]
  }
  return [list [get_full_name [get_property $path endpoint]] $points]
}

# The cells that drive a path's stages, with each stage's delay, longest
# first; the launching register's stage runs from its clock pin's arrival.
proc path_stages {block points} {
  set stages {}
  set previous ""
  foreach point $points {
    lassign $point name direction arrival
    if {$direction eq "output"} {
      set iterm [db_iterm $name]
      if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        if {$previous ne ""} {
          lappend stages [list [expr {$arrival - $previous}] $inst]
        } else {
          set clock_pin [sta::find_pin "[$inst getName]/CLK"]
          if {$clock_pin ne ""} {
            set edge [get_property $clock_pin arrival_max_rise]
            if {$edge ne "" && ![string match *INF $edge]} {
              lappend stages [list [expr {$arrival - $edge}] $inst]
            }
          }
        }
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# ----------------------------------------------------------------------------
# Weak drivers of long routed nets
# ----------------------------------------------------------------------------
# A slow stage whose driver cannot be made stronger (u_chest_a/u_search/_3488_,
# an sg13g2_nand4_1, the only nand4, 0.764 ns into 38 fF of routed wire on the
# worst path left after a patch round, run eco_sixth) gets an sg13g2_buf_4
# beside it in its row: the driver's pin moves to a new net that reaches the
# buffer's input, and the buffer drives the old wire. The wire keeps its
# extracted parasitics, which eco_spef_move.py hands to the buffer's output
# net in a copy of the extraction that is read again.
set weak_drivers {}
set drive_buffers 0
set spef_current $::env(RESULTS_DIR)/6_0_eco_in_$corner.spef
# A buffer at a given place (dbu, the row's orientation) that takes every
# load of the driver's net; returns the line of the moves file, or "" where
# the net is a port's or a special net
proc drive_buffer {block driver_iterm x y orient} {
  global drive_buffers rows
  set driver [$driver_iterm getInst]
  set name [$driver getName]
  set net [$driver_iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
    return ""
  }
  set load_iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set loads [lmap iterm $load_iterms { sta::find_pin [pin_name $iterm] }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name patch_drive_$drive_buffers -net_name patch_drive_net_$drive_buffers
  # The tool may give the new cell and net a prefix of the driver's
  # hierarchy, so they are found from the loads.
  set new_net [[lindex $load_iterms 0] getNet]
  set buffer NULL
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4" ||
      [[$buffer findITerm A] getNet] ne $net} {
    utl::error FLW 95 "the buffer beside $name is not joined as planned"
  }
  set buffer_name [$buffer getName]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  set list [dict get $rows $y]
  set buffer_box [$buffer getBBox]
  lappend list [list [$buffer_box xMin] [$buffer_box xMax] $buffer_name]
  dict set rows $y [lsort -integer -index 0 $list]
  incr drive_buffers
  return [list [$net getName] $name [[$driver_iterm getMTerm] getName] [[$driver getMaster] getName] \
    $buffer_name sg13g2_buf_4 [$new_net getName]]
}

# Hands each moved net's extraction to its buffer's output net and reads
# the result; returns the number of moves
proc move_parasitics {moves} {
  global drive_buffers spef_current
  if {![llength $moves]} {
    return 0
  }
  set list $::env(RESULTS_DIR)/6_0_eco_moves_$drive_buffers.txt
  set file [open $list w]
  foreach move $moves {
    puts $file [join $move " "]
  }
  close $file
  set spef $::env(RESULTS_DIR)/6_0_eco_moved_$drive_buffers.spef
  puts [exec python3 $::env(FLOW_DIR)/eco_spef_move.py --spef $spef_current --moves $list --output $spef]
  read_spef $spef
  set spef_current $spef
  return [llength $moves]
}

proc buffer_weak_drivers {block} {
  global weak_drivers
  set moves {}
  dict for {name delay} $weak_drivers {
    set driver [$block findInst $name]
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} continue
    set out [lindex $outputs 0]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set plan [room_for $driver [[$driver getMaster] getName] [$buffer_master getWidth]]
    if {$plan eq ""} {
      puts "eco patch: weak driver $name left, no room beside it for a buffer"
      continue
    }
    apply_plan $plan
    set box [$driver getBBox]
    set move [drive_buffer $block $out [$box xMax] [$box yMin] [$driver getOrient]]
    lappend moves $move
    puts [format "eco patch: %s (%.3f ns) buffered by %s beside it" $name $delay [lindex $move 4]]
  }
  set weak_drivers {}
  return [move_parasitics $moves]
}

# ----------------------------------------------------------------------------
# Macro outputs over their limits
# ----------------------------------------------------------------------------
# An SRAM's output cannot be made stronger. On the rebuild's second round
# u_chest_a/u_hist0_ram/u_macro/A_DOUT[16] drove 0.08 pF against its
# Liberty limit of 0.06 pF at the slow corner, since the repair's buffer on
# that net stood 225 um from the pin at the macro's corner (run eco_seventh).
# Such an output gets an sg13g2_buf_4 in the free sites nearest its pin, in a
# row within 20 um of it, which takes over the wire as a weak driver's buffer
# does. The free sites leave the detailed placement's padding on both sides,
# so that legalization does not move the buffer.
set pad_sites [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ?
  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  set spans [expr {[dict exists $row_segments $key spans] ? [dict get $row_segments $key spans] : {}}]
  lappend spans [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  dict set row_segments $key height [expr {[$box yMax] - [$box yMin]}]
  dict set row_segments $key orient [$row getOrient]
  dict set row_segments $key spans $spans
}

# The place nearest (x, y) with room for a cell of the width, as {x y orient}
# in dbu, or ""
proc free_spot {x y width reach} {
  global rows row_segments pad_sites
  set best ""
  set best_distance ""
  dict for {row_y list} $rows {
    if {![dict exists $row_segments $row_y]} continue
    set height [dict get $row_segments $row_y height]
    set dy [expr {$y < $row_y ? $row_y - $y : ($y > $row_y + $height ? $y - $row_y - $height : 0)}]
    if {$dy > $reach} continue
    foreach segment [dict get $row_segments $row_y spans] {
      lassign $segment x0 x1 site
      set keep [expr {2 * $pad_sites * $site}]
      # Free intervals of the segment between the spans of its row; spans
      # of multi-row cells may overlap, so the edge is the furthest end yet
      set edge $x0
      foreach span [concat $list [list [list $x1 $x1 ""]]] {
        lassign $span s0 s1
        if {$s1 <= $x0} continue
        set lo [expr {$edge == $x0 ? $edge : $edge + $keep}]
        set hi [expr {min($s0, $x1) - ($s0 >= $x1 ? 0 : $keep)}]
        if {$hi - $lo >= $width} {
          set cx [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
          set cx [expr {$x0 + (($cx - $x0 + $site - 1) / $site) * $site}]
          if {$cx + $width > $hi} {
            incr cx -$site
          }
          if {$cx >= $lo} {
            set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best [list $cx $row_y [dict get $row_segments $row_y orient]]
              set best_distance $distance
            }
          }
        }
        set edge [expr {max($edge, $s1)}]
        if {$edge >= $x1} break
      }
    }
  }
  return $best
}

set moves {}
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]
dict for {label driver} $macro_outputs {
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot [free_spot $x $y $buffer_width [ord::microns_to_dbu 20]]
  if {$spot eq ""} {
    puts "eco patch: macro output $label left, no free sites within 20 um of its pin"
    continue
  }
  lassign $spot spot_x spot_y orient
  set move [drive_buffer $block $driver $spot_x $spot_y $orient]
  if {$move eq ""} {
    puts "eco patch: macro output $label left, its net is a port's or special"
    continue
  }
  lappend moves $move
  puts [format "eco patch: macro output %s buffered by %s at (%.2f, %.2f) um, %.1f um from its pin" \
    $label [lindex $move 4] [ord::dbu_to_microns $spot_x] [ord::dbu_to_microns $spot_y] \
    [ord::dbu_to_microns [expr {abs($spot_x + $buffer_width / 2 - $x) + abs($spot_y - $y)}]]]
}
move_parasitics $moves

for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [failing_paths $margin]
  if {![llength $paths]} break
  set path_list [lmap path $paths { path_points $path }]
  set path_list [lmap entry $path_list { list [lindex $entry 0] [path_stages $block [lindex $entry 1]] }]
  set changes 0
  set tried {}
  foreach entry $path_list {
    lassign $entry endpoint stages
    foreach stage $stages {
      lassign $stage delay inst
      set name [$inst getName]
      if {$delay < 0.1 || [dict exists $tried $name] || ![patchable $inst]} continue
      dict set tried $name 1
      if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr changes [relocate_hold $block $inst $endpoint]
      } else {
        incr changes [try_resize $inst $endpoint $delay]
      }
    }
  }
  if {[dict size $weak_drivers]} {
    incr changes [buffer_weak_drivers $block]
  }
  puts [format "eco patch pass %d: %d paths below %.3f ns, %d changes, setup %.3f ns, total %.3f ns" \
    $pass [llength $paths] $margin $changes [worst_setup] [total_setup]]
  if {!$changes} break
}
puts "eco patch: $resized cells resized, $relocated scan inputs given a hold cell, $drive_buffers weak drivers buffered"
report_state "after, $corner corner, $mode constraints"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# A resized cell that legalization moves more than 10 um away from its place
# would leave its routed nets' extraction behind: it gets its old master back
# at its old place, and the rest are legalized again.
set max_move [ord::microns_to_dbu 10]
set origin {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    dict set origin $name [$inst getLocation]
  }
}
# Only cells with their old master at their old place are locked. A cell
# that a resize pushed along its row, or one given its old master back, is
# legalized with the new cells: the room found in the row's list of spans
# may lie where the placer has no valid site. Every attempt ends with a legalization, so that the database written
# is legal whatever the attempt; resized cells still more than 10 um away
# after the third are kept where they are and listed.
set restored {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        [dict get $before_location $name] eq [$inst getLocation] &&
        ![dict exists $restored $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far {}
  dict for {name xy} $origin {
    lassign $xy x y
    lassign [[$block findInst $name] getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $max_move} {
      lappend far $name
    }
  }
  if {![llength $far]} break
  if {$attempt == 3} {
    foreach name $far {
      puts "eco patch: $name kept as [[[$block findInst $name] getMaster] getName], moved more than 10 um after the third legalization"
    }
    break
  }
  foreach name $far {
    set inst [$block findInst $name]
    set moved [[$inst getMaster] getName]
    replace_cell $name [dict get $before $name]
    $inst setLocation {*}[dict get $origin $name]
    dict unset origin $name
    dict set restored $name 1
    incr resized -1
    puts "eco patch: $name back to [dict get $before $name], $moved moved more than 10 um"
  }
}
report_state "after legalization, $corner corner, $mode constraints"
puts "eco patch: $resized cells resized after legalization"
# A failed check stops the round, with the database kept for inspection
if {[catch {check_placement -verbose} message]} {
  write_db $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_failed.odb
  error $message
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
