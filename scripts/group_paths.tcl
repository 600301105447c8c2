source [file dirname [info script]]/../flow/setup.tcl

# Worst setup path at SS into each register group of the minimum tracking logic, on a routed database
# and its extraction, with each path's report in the build folder.
set ::clock_tree_built 1
read_design $::env(CHECK_DB) slow
read_spef $::env(CHECK_SPEF)

foreach {group pattern} {tree u_search_control.tree_q* tree_distance u_search_control.tree_distance_q*
                         capture u_search_control.capture_q* capture_distance u_search_control.capture_distance_q*
                         best u_search_control.best_* done u_search_control.done_*} {
  set pins [get_pins -quiet $pattern/D]
  if {![llength $pins]} {
    error "group paths: no register pins for $pattern"
  }
  # find_timing_paths' path properties crash this build of the timer on the routed database, so the
  # report is read back from its text
  set report $::env(BUILD_DIR)/group_paths_$group.rpt
  report_checks -to $pins -path_delay max -group_path_count 1 -format full_clock_expanded > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "group paths: no path to $pattern in $report"
  }
  puts [format "group paths: %-17s slack %7.1f ps, from %s" $group $slack $start]
}
