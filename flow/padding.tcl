# ===========================================================================
# padding.tcl : placement padding of the manufacturability rules
# ===========================================================================

# Every cell with five or more signal pins, scan flops included, keeps one
# free site on each side. The router keeps padding in the process that set
# it, not in the database, so every stage that legalizes cells sets it
# again after reading its database.
proc set_rule_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  return [llength $padded]
}
