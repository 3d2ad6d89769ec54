# ============================================================================
# sta_common.tcl    Settings, messages and summary of the timing checks
# ============================================================================

# The sourcing script sets check_name first, which starts every message.

proc stop {reason} {
  puts "$::check_name: FAIL $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
  return $file
}

proc first_line {text} {
  return [lindex [split [string trim $text] "\n"] 0]
}

proc stamp {file} {
  return [format "  %-60s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -gmt 1]]
}

# Summary lines
set summary {}
proc note {line} {
  puts $line
  lappend ::summary $line
}
