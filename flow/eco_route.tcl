# ============================================================================
# eco_route.tcl  Routing of the repaired nets and antennas
# ============================================================================
# Run through the flow's own environment on the last repair session's
# database (ECO_INPUT). The routed input (6_0_eco_in.odb) is read beside it
# to find the nets whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
read_sdc $::env(RESULTS_DIR)/6_0_eco_in.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net is routed again when it is new or when any of its pins belongs to a
# cell that is new, resized or moved, or to another net than before.
proc pin_key {iterm} {
  set inst [$iterm getInst]
  return [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient]]
}

proc net_keys {block} {
  set keys {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set keys [$net getName] [lsort [lmap iterm [$net getITerms] { pin_key $iterm }]]
  }
  return $keys
}

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/6_0_eco_in.odb
set before [net_keys [[$routed getChip] getBlock]]
odb::dbDatabase_destroy $routed

set changed {}
dict for {name key} [net_keys $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $key} {
    lappend changed [$block findNet $name]
  }
}
puts "eco: [llength $changed] nets changed"

# repair_antennas numbers its diodes from the count of ANTENNA_ cells, and
# crashes in setDiodeLoc (signal 11) when that name is taken. The repair
# sessions take out the scan clock's diodes, so the highest numbers move
# into the gaps first. This is done before any routing in the session:
# renamed after a detailed route, the new diodes that took the freed names
# failed DRT-0206 in the next one (run eco_third).
proc close_diode_gaps {block} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      dict set diodes $number $inst
    }
  }
  set count [dict size $diodes]
  set gaps {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $diodes $number]} {
      lappend gaps $number
    }
  }
  set high [lsort -integer [lmap number [dict keys $diodes] { expr {$number > $count ? $number : [continue]} }]]
  foreach gap $gaps number $high {
    [dict get $diodes $number] rename ANTENNA_$gap
  }
  puts "eco: [llength $gaps] diode names moved into gaps, $count diodes"
}
close_diode_gaps $block

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------
# Each changed net is made anew inside the incremental window, with its pins
# moved across, so that the global router routes it from scratch and writes
# its guides. The other nets keep their wires. The router reads pin
# positions when the window opens, so a net whose pins the repair sessions
# had moved was found unchanged and kept its old guides (384 nets with a pin
# more than a GCell off them in run route_eighth), and fft_out_im[1], whose
# loads had moved across an SRAM, was then shorted over it. A net that the repair sessions created is not known
# to the router at all (run eco_fourth).
source $::env(FLOW_DIR)/global_route.tcl
source $::env(FLOW_DIR)/eco_guides.tcl

# A cell that a patch round resizes keeps the preferred access points of
# its old master, which the global router takes as the pin positions: two
# nets of ECO round 2 in run route_eighth kept guides that reached the old
# pin and missed the new one by 9 um. The router then uses the pin shapes.
proc renew_net {block net} {
  set name [$net getName]
  set copy [odb::dbNet_create $block ${name}_renewed]
  $copy setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm clearPrefAccessPoints
    $iterm disconnect
    $iterm connect $copy
    $inst setDoNotTouch $touch
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  $copy rename $name
  $copy setDoNotTouch $touch
}

proc reroute_globally {block nets} {
  set names [lmap net $nets { $net getName }]
  global_route -start_incremental
  foreach net $nets {
    renew_net $block $net
  }
  global_route -end_incremental
  check_guides $block $names
}

reroute_globally $block $changed

# ----------------------------------------------------------------------------
# Detailed routing and antenna rounds
# ----------------------------------------------------------------------------
# Nets that a reroute lengthens can break the antenna rules again, so diodes
# and a new detailed route follow until none is left, for at most four
# rounds.
# Where the router stops, the database is written before the error goes on,
# so that the failing nets and cells can be read.
proc route {} {
  if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 30 -verbose 1
  } message]} {
    write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
    error $message
  }
}

# A diode that abuts the cell it protects took that cell's input pin access
# (DRT-0206 "pin not visited" on u_hist0_ram's slew buffer and on an
# inverter of u_filter, run eco_third), so each diode keeps a site free on
# both sides.
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1

route
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_$round.log]
  puts "eco antenna round $round: $violations nets"
  if {!$violations} break
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  repair_antennas
  # Every net of a new or moved cell is routed again, as the changed nets
  # were, since the diodes' pins lie off the old wires and guides.
  set moved_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend moved_nets $net
      }
    }
  }
  set moved_nets [lsort -unique $moved_nets]
  puts "eco antenna round $round: [llength $moved_nets] nets of new or moved cells routed again"
  reroute_globally $block $moved_nets
  route
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if {$violations} {
  utl::warn FLW 74 "$violations nets still break the antenna rules"
}

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
# The router reports no violation on a net that it never routed, so every
# signal net with two or more pins must have a wire.
proc open_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unrouted [open_nets $block]
if {[llength $unrouted]} {
  utl::error FLW 75 "[llength $unrouted] signal nets have no wire, first [lrange $unrouted 0 4]"
}

write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
