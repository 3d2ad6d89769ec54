# ============================================================================
# eco.tcl    Procedures shared by the ECO stages of both levels
# ============================================================================

# Figures of the ECO's result that are worse than its input: a slack that
# was met and now misses or misses by more, or more slew violators
proc eco_worse {before after} {
  set worse {}
  foreach {figure value} $before {
    set measured [dict get $after $figure]
    if {$figure eq "slew violators"} {
      set lost [expr {$measured > $value}]
    } else {
      set lost [expr {$measured < min($value, 0.0)}]
    }
    if {$lost} {
      lappend worse $figure
    }
  }
  return $worse
}
