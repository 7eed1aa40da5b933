# ============================================================================
# eco_fill.tcl  Fill of the ECO's routed database
# ============================================================================
# The antenna rounds pad each diode by a site, and check_placement then held
# 325 neighbours of older diodes to that padding (DPL-0011, run eco_fourth),
# so the fill runs in a session of its own with no padding.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_route.odb
read_sdc $::env(RESULTS_DIR)/6_0_eco_in.sdc

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
