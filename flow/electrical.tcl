# Electrical limits

# Count the pins over their slew, capacitance or fanout limit at every corner
# The counts come from report_check_types, one corner at a time, and must agree with OpenSTA's own slew and
# capacitance counts over all corners.
proc electrical_violations {label} {
  global timing_corners
  set total 0
  set counted {slew 0 capacitance 0 fanout 0}
  foreach corner $timing_corners {
    tee -variable report -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner]
    set kind {}
    set counts {slew 0 capacitance 0 fanout 0}
    foreach line [split $report \n] {
      if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> found]} {
        set kind $found
      } elseif {[regexp {\(VIOLATED\)\s*$} $line]} {
        if {$kind eq {}} {
          flow_error "violation outside a limit section in report_check_types: $line"
        }
        dict incr counts $kind
        dict incr counted $kind
        incr total
      }
    }
    puts [format "report: %s %s electrical violations, slew %d, capacitance %d, fanout %d" $label $corner \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  }
  set slew_count [sta::max_slew_violation_count]
  set capacitance_count [sta::max_capacitance_violation_count]
  if {($slew_count > 0) != ([dict get $counted slew] > 0) || ($capacitance_count > 0) != ([dict get $counted capacitance] > 0)} {
    flow_error "report_check_types and OpenSTA's counts disagree: slew $slew_count, capacitance $capacitance_count"
  }
  return $total
}
