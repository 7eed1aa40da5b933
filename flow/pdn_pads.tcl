# ============================================================================
# pdn_pads.tcl  Core ring straps to the north and south supply pads, and overlapping via arrays
# ============================================================================

# pdngen joins the ring to the pad bus only on the west and east sides,
# because its vertical straps would be TopMetal1, which the pad cells
# obstruct over their whole height. The north and south supply pads then
# feed the ring only through the pad ring's bus, up to 1 mm away. Each gets a
# strap of its own here: TopMetal2 from the outer VDD conductor onto the
# VDD pad's TopMetal2 pin, and TopMetal1 from the inner VSS conductor, under
# the VDD conductor, onto the VSS pad's TopMetal1 bus pin.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Strap stops this far inside the pad's own edges
set strap_margin [expr {round(7.5 * $dbu)}]

set pad_straps {
  sg13g2_IOPadVdd VDD vdd TopMetal2
  sg13g2_IOPadVss VSS vss TopMetal1
}

# ----------------------------------------------------------------------------
# TopVia2 array from the pdngen vias
# ----------------------------------------------------------------------------
# The cut size, spacing and enclosures are copied from a via that pdngen
# made between the top straps, so that only the array size is chosen here.
set template ""
foreach via [$block getVias] {
  if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] == "TopVia2"} {
    set template [$via getViaParams]
    break
  }
}
if {$template == ""} {
  error "pdn_pads: no TopVia2 via from pdngen to copy"
}

proc tv2_array {block template name width height} {
  set pitch_x [expr {[$template getXCutSize] + [$template getXCutSpacing]}]
  set pitch_y [expr {[$template getYCutSize] + [$template getYCutSpacing]}]
  set enclosure [expr {max([$template getXBottomEnclosure], [$template getYBottomEnclosure], \
                           [$template getXTopEnclosure], [$template getYTopEnclosure])}]
  set columns [expr {($width - 2 * $enclosure + [$template getXCutSpacing]) / $pitch_x}]
  set rows [expr {($height - 2 * $enclosure + [$template getYCutSpacing]) / $pitch_y}]
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    $template setNumCutCols $columns
    $template setNumCutRows $rows
    $via setViaParams $template
  }
  return $via
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Clearance to other nets' wires on the strap layer, as for TopMetal2 lines
# over 5 um wide (TM2.bR)
set clearance [expr {round(5.0 * $dbu)}]

proc nearest_side {box die} {
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  foreach {name gap} $gaps {
    if {$side == "" || $gap < $best} {
      set side $name
      set best $gap
    }
  }
  return $side
}

# Widest stretch of x0..x1 clear of other nets' wires on the layer between y0 and y1
proc clear_span {block net layer x0 x1 y0 y1 clearance} {
  set blocked {}
  foreach other [$block getNets] {
    if {$other == $net || ![string match {[PG]*} [$other getSigType]]} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $layer} {
          continue
        }
        if {[$box yMax] + $clearance <= $y0 || [$box yMin] - $clearance >= $y1} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set best [list $x0 $x0]
  set start $x0
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$high <= $start || $low >= $x1} {
      continue
    }
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$x1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $x1]
  }
  return $best
}

foreach {master net_name pin_name layer_name} $pad_straps {
  set net   [$block findNet $net_name]
  set layer [$tech findLayer $layer_name]

  # Ring conductors of this net facing the north and south pads: the long
  # horizontal wires outside the core
  set north ""
  set south ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getDX] < [$core dx] / 2} {
        continue
      }
      if {[$box yMin] >= [$core yMax]} { set north $box }
      if {[$box yMax] <= [$core yMin]} { set south $box }
    }
  }
  if {$north == "" || $south == ""} {
    error "pdn_pads: $net_name has no ring north and south of the core"
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master} {
      continue
    }
    set cell [$inst getBBox]
    set side [nearest_side $cell $die]
    if {$side != "north" && $side != "south"} {
      continue
    }
    set ring [set $side]

    # Bus pin of the pad on the strap layer, nearest the core. North and
    # south pads stand upright or mirrored, so the pin is placed by hand.
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "pdn_pads: [$inst getName] is placed $orient"
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set pin ""
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] == "NULL" || [[$shape getTechLayer] getName] != $layer_name} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set rect [list [expr {[$cell xMin] + $x0}] [expr {[$cell yMin] + $y0}] \
                       [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}]]
        if {$pin == "" || ($side == "north" && [lindex $rect 1] < [lindex $pin 1]) \
            || ($side == "south" && [lindex $rect 3] > [lindex $pin 3])} {
          set pin $rect
        }
      }
    }
    if {$pin == ""} {
      error "pdn_pads: [$inst getName] has no $pin_name pin on $layer_name"
    }

    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {$side == "north"} {
      set y0 [$ring yMin]
      set y1 $pin_y1
    } else {
      set y0 $pin_y0
      set y1 [$ring yMax]
    }
    lassign [clear_span $block $net $layer \
      [expr {max($pin_x0, [$cell xMin] + $strap_margin)}] \
      [expr {min($pin_x1, [$cell xMax] - $strap_margin)}] $y0 $y1 $clearance] x0 x1
    if {$x1 - $x0 < 10 * $dbu} {
      error "pdn_pads: no room for a strap to [$inst getName]"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE

    # TopMetal1 straps climb to the TopMetal2 ring through a via array
    if {$layer_name == "TopMetal1"} {
      set width  [expr {$x1 - $x0}]
      set height [expr {[$ring yMax] - [$ring yMin]}]
      set via [tv2_array $block $template "noni_pad_tv2_${width}_${height}" $width $height]
      odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
    }
    puts [format "pdn_pads: %s %s strap on %s, x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] $net_name \
      $layer_name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Overlapping via arrays
# ----------------------------------------------------------------------------
# Two grids that connect the same layers at one place each put a via array
# there, on cut grids of their own: the macro grid's Metal5 straps, which run
# past the SRAMs' halo to the TopMetal1 straps, and the core grid's stack from
# the Metal1 rails at the rows beside them (TopVia1 width and space, 130 and
# 117 markers in the channel between the branch B history SRAMs), and the
# straps above at the north and south VSS pads, where pdngen's own vias lie
# inside the pad strap's array (TopVia2 space, 312 markers; DRC of run
# eco_fourth, B). Of two arrays whose cuts come closer than the layer's
# spacing, the one with fewer cuts is taken out. Its metal overlaps the
# other's on both layers, so the two stay joined; a pair whose cuts do not
# overlap at all stops the flow instead.

proc cut_conflicts {block net_names layer_names} {
  set tech [ord::get_db_tech]
  set tile 50000
  set removed {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    foreach layer_name $layer_names {
      set layer [$tech findLayer $layer_name]
      set space [$layer getSpacing]
      set vias {}
      set tiles {}
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} continue
          set cuts {}
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] ox oy
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend cuts [list [expr {$ox + [$shape xMin]}] [expr {$oy + [$shape yMin]}] \
                                 [expr {$ox + [$shape xMax]}] [expr {$oy + [$shape yMax]}]]
            }
          }
          if {![llength $cuts]} continue
          set x0 [tcl::mathfunc::min {*}[lmap c $cuts {lindex $c 0}]]
          set y0 [tcl::mathfunc::min {*}[lmap c $cuts {lindex $c 1}]]
          set x1 [tcl::mathfunc::max {*}[lmap c $cuts {lindex $c 2}]]
          set y1 [tcl::mathfunc::max {*}[lmap c $cuts {lindex $c 3}]]
          set id [llength $vias]
          lappend vias [list $box $cuts [list $x0 $y0 $x1 $y1]]
          for {set tx [expr {($x0 - $space) / $tile}]} {$tx <= ($x1 + $space) / $tile} {incr tx} {
            for {set ty [expr {($y0 - $space) / $tile}]} {$ty <= ($y1 + $space) / $tile} {incr ty} {
              dict lappend tiles "$tx $ty" $id
            }
          }
        }
      }
      set seen {}
      dict for {key ids} $tiles {
        foreach a $ids {
          foreach b $ids {
            if {$b <= $a || [dict exists $seen "$a $b"]} continue
            dict set seen "$a $b" 1
            lassign [lindex $vias $a 2] ax0 ay0 ax1 ay1
            lassign [lindex $vias $b 2] bx0 by0 bx1 by1
            if {$ax1 + $space <= $bx0 || $bx1 + $space <= $ax0 || $ay1 + $space <= $by0 || $by1 + $space <= $ay0} continue
            # cut by cut: a pair closer than the spacing and not the same cut
            set bad 0
            foreach ca [lindex $vias $a 1] {
              lassign $ca cx0 cy0 cx1 cy1
              foreach cb [lindex $vias $b 1] {
                if {$ca eq $cb} continue
                lassign $cb dx0 dy0 dx1 dy1
                if {$cx1 + $space <= $dx0 || $dx1 + $space <= $cx0 || $cy1 + $space <= $dy0 || $dy1 + $space <= $cy0} continue
                set bad 1
                break
              }
              if {$bad} break
            }
            if {!$bad} continue
            set na [llength [lindex $vias $a 1]]
            set nb [llength [lindex $vias $b 1]]
            set drop [expr {$na < $nb ? $a : $b}]
            set keep [expr {$drop == $a ? $b : $a}]
            lappend removed [list $net_name $layer_name [lindex $vias $drop 0] [lindex $vias $drop 2] [lindex $vias $keep 2]]
          }
        }
      }
    }
  }
  return $removed
}

set conflicts [cut_conflicts $block {VDD VSS} {TopVia1 TopVia2}]
set dropped {}
foreach conflict $conflicts {
  lassign $conflict net_name layer_name box drop keep
  lassign $drop dx0 dy0 dx1 dy1
  lassign $keep kx0 ky0 kx1 ky1
  if {$dx1 <= $kx0 || $kx1 <= $dx0 || $dy1 <= $ky0 || $ky1 <= $dy0} {
    error "pdn_pads: $net_name $layer_name arrays at ([join [lmap v $drop {expr {$v / double($dbu)}}] {, }]) and ([join [lmap v $keep {expr {$v / double($dbu)}}] {, }]) meet without overlapping"
  }
  if {[lsearch -exact $dropped $box] < 0} {
    lappend dropped $box
  }
}
foreach box $dropped {
  odb::dbSBox_destroy $box
}
puts "pdn_pads: [llength $dropped] via arrays taken out where another array's cuts overlap theirs"
