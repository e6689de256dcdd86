# Slew, capacitance and fanout misses

# Count the violating pins of each section of a report_check_types -violators report
# Every line must be a section title, a heading, a rule or a violating pin, so that a line of another
# form stops the count instead of being skipped. Fanout lines carry no slack figure.
proc count_limit_misses {file} {
  set missed [dict create {max slew} 0 {max capacitance} 0 {max fanout} 0]
  set section ""
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
      continue
    }
    if {[dict exists $missed $line]} {
      set section $line
    } elseif {$section in {{max slew} {max capacitance}} &&
              [regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line]} {
      dict incr missed $section
    } elseif {$section eq {max fanout} && [regexp {^\S+\s+[0-9]+\s+[0-9]+\s+\(VIOLATED\)$} $line]} {
      dict incr missed $section
    } else {
      error "eco: unparsed line in $file: $line"
    }
  }
  return $missed
}
