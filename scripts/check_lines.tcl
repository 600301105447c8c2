# Result lines of the project's own checks (report-targets, trial-top). say prints a line and keeps it
# for the check's report file; result prints PASS or FAIL with the item's name and counts the failures.
# The caller sets result_width, the width of the name column, before sourcing this file.
set lines {}
set failures 0
proc say {text} {
  puts $text
  lappend ::lines $text
}
proc result {name ok detail} {
  say [format "%-4s %-*s %s" [expr {$ok ? "PASS" : "FAIL"}] $::result_width $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
