# ============================================================================
# eco_guides.tcl  Guide check of globally rerouted nets
# ============================================================================

# Every pin of each named net must lie within one GCell of the net's guides,
# the smallest guide side being taken as the GCell. A pin further off means
# the router kept guides that were made for other pins.
proc check_guides {block names} {
  set stale {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 76 "guide check: net $name not found"
    }
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pins [$bpin getBBox]
      }
    }
    if {[llength $pins] < 2} continue
    set guides [lmap guide [$net getGuides] { $guide getBox }]
    if {![llength $guides]} {
      lappend stale $name
      continue
    }
    set reach [tcl::mathfunc::min {*}[lmap box $guides { expr {min([$box dx], [$box dy])} }]]
    foreach pin $pins {
      set near 0
      foreach box $guides {
        if {[$pin xMin] <= [$box xMax] + $reach && [$pin xMax] >= [$box xMin] - $reach &&
            [$pin yMin] <= [$box yMax] + $reach && [$pin yMax] >= [$box yMin] - $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend stale $name
        break
      }
    }
  }
  puts "eco: guide check of [llength $names] nets, [llength $stale] with a pin off its guides"
  if {[llength $stale]} {
    utl::error FLW 77 "[llength $stale] rerouted nets have a pin off their guides, first [lrange $stale 0 4]"
  }
}
