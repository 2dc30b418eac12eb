# ==============================================================
# flat_paths.tcl  named paths across the hierarchy, in full
# ==============================================================

# A report aid, not a check: for each path that the top's sign-off timing
# names through a partition pin, the same path in the flat design, with
# its clock paths expanded, to set beside the view-based report.
# FLAT_PATHS holds triples: max or min, start point (pin or port, or -)
# and the partition pin that the path passes.
source scripts/flat_design.tcl

proc flat_object {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} { set found [get_ports -quiet $name] }
  if {![llength $found]} {
    puts "FAIL input: no pin or port $name"
    exit 1
  }
  return $found
}

if {[llength $flat_faults]} {
  foreach fault $flat_faults { puts "FAIL input: $fault" }
  exit 1
}
set out [open $::env(FLAT_REPORT) w]
foreach {delay from through} $::env(FLAT_PATHS) {
  set options [list -path_delay $delay -through [flat_object $through] -format full_clock_expanded -digits 1]
  if {$from ne "-"} {
    lappend options -from [flat_object $from]
  }
  with_output_to_variable text { report_checks {*}$options }
  puts $out "==== $delay from $from through $through"
  puts $out $text
}
close $out
puts "flat paths of $flat_top, mode $flat_mode, corner $flat_corner: $::env(FLAT_REPORT)"
