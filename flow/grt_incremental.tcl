# ============================================================================
# grt_incremental.tcl  End of an incremental global route
# ============================================================================
# The installed router can stop its 3D maze search with GRT-0183 (heap
# underflow) on a net of an incremental route, a fault that later OpenROAD
# releases recover from. The placement is then routed in full, which takes
# about six minutes on this chip.
proc end_incremental_route {label} {
  if {![catch {global_route -end_incremental} message]} {
    return
  }
  if {![string match "*GRT-0183*" $message]} {
    return -code error $message
  }
  utl::warn FLW 96 "$label: the incremental route stopped with GRT-0183, so the placement is routed in full"
  global_route -congestion_iterations 30
}
