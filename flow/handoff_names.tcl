# ============================================================================
# handoff_names.tcl  Plain names in the final database
# ============================================================================

read_db $::env(HANDOFF_ODB)

# The tree builder escapes the slashes in the names that it derives from a
# kept module's nets, while the netlist and the rest of the database write
# them plain. Every name is made plain, so that the SPEF is written with its
# own divider and reads back onto the netlist, as sign-off's does.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "handoff: $renamed names made plain"

# Extraction and views read from here
write_db $::env(HANDOFF_PLAIN_ODB)
