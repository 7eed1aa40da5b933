# ============================================================================
# rebuffer_links.tcl  Links of the setup repair's rebuffer chains
# ============================================================================

# Names of the rebuffer cells whose one load is another rebuffer cell, so
# that taking them out leaves each chain its last cell
proc rebuffer_links {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[string match rebuffer* [lindex [split [$next getName] /] end]] &&
        [regexp {^sg13g2_buf_[0-9]+$} [[$next getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
