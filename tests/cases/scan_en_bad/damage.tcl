# ============================================================================
# damage.tcl  Clock-tree database with two scan flops off scan_en
# ============================================================================
# The SCE pin of the first scan flop is left unconnected, as an edit of the
# netlist that drops a connection would leave it. The second gets an inverter
# ahead of its SCE pin, so that it would shift in functional mode.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set victims {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend victims $inst
    if {[llength $victims] == 2} {
      break
    }
  }
}
if {[llength $victims] < 2} {
  puts "damage: fewer than two scan flops"
  exit 1
}

set loose [lindex $victims 0]
[$loose findITerm SCE] disconnect
puts "damage: SCE of [$loose getName] disconnected"

set flipped [lindex $victims 1]
set sce [$flipped findITerm SCE]
set scan_en [$sce getNet]
set master [[ord::get_db] findMaster sg13g2_inv_1]
set inverter [odb::dbInst_create $block $master damage_inverter]
set inverted [odb::dbNet_create $block damage_inverted]
$sce disconnect
[$inverter findITerm A] connect $scan_en
[$inverter findITerm Y] connect $inverted
$sce connect $inverted
set box [$flipped getBBox]
$inverter setLocation [$box xMin] [$box yMin]
$inverter setPlacementStatus PLACED
puts "damage: SCE of [$flipped getName] inverted"

write_db $::env(BAD_ODB)
