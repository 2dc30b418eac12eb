# ==============================================================
# hold_paths.tcl  hold paths through the top's hold buffers
# ==============================================================

# A report aid, not a check: every hold path through a hold buffer, up
# to a few for each end, with its slack and the delay of the hold
# buffers on it, for hold_groups.py to set against each buffer. The
# level is loaded as the flat checks load it, flat or with each
# partition as its timing view.
source scripts/flat_design.tcl

if {[llength $flat_faults]} {
  foreach fault $flat_faults { puts "FAIL input: $fault" }
  exit 1
}

set view_name "[expr {$flat_block eq {} ? {view} : {flat}}]_${flat_mode}_$flat_corner"
set holds [get_cells -quiet -regexp {hold[0-9]+}]
if {![llength $holds]} {
  puts "FAIL input: $flat_top holds no hold buffers"
  exit 1
}
set outputs [get_pins -of_objects $holds -filter "direction == output"]

# The paths are read back from the timer's report, since its path
# objects cannot be read past the first thousand paths of a flat design
set per_end $::env(HOLD_PATHS_PER_END)
set report_file [file rootname $::env(HOLD_PATHS_REPORT)].txt
report_checks -path_delay min -through $outputs -group_path_count 10000000 -endpoint_path_count $per_end \
  -unique_paths_to_endpoint -fields {input_pin} -digits 2 > $report_file

# A run of hold buffers counts from the first one's input to the last
# one's output, the wires between them included. Times are in
# picoseconds, the unit of the constraints.
set out [open $::env(HOLD_PATHS_REPORT) w]
puts $out "view\t$view_name"
puts $out "end\tend\tslack\tdelay\tbuffers"
set paths 0
set short 0
set worst Inf
set in_data 0
set input [open $report_file]
while {[gets $input line] >= 0} {
  if {[string match "Startpoint: *" $line]} {
    set in_data 1
    set end {}
    set delay 0.0
    set buffers {}
    set run_start {}
    set previous {}
    continue
  }
  if {$in_data && [regexp {^\s*(?:-?[0-9.]+)?\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
    set end $pin
    if {[regexp {^(hold[0-9]+)/(\w+)$} $pin -> cell cell_pin]} {
      if {$cell_pin eq "A"} {
        if {$run_start eq ""} { set run_start $time }
      } else {
        lappend buffers $cell
        set previous $time
      }
    } elseif {$run_start ne ""} {
      set delay [expr {$delay + $previous - $run_start}]
      set run_start {}
    }
    continue
  }
  if {$in_data && [string match "*data arrival time*" $line]} {
    if {$run_start ne ""} {
      set delay [expr {$delay + $previous - $run_start}]
    }
    set in_data 0
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    if {$end eq "" || ![llength $buffers]} {
      puts "FAIL input: a path in $report_file without an end or a hold buffer"
      exit 1
    }
    incr paths
    if {$slack - $delay < 0} { incr short }
    set worst [expr {min($worst, $slack)}]
    puts $out [format "path\t%s\t%.2f\t%.2f\t%s" $end $slack $delay $buffers]
  }
}
close $input
close $out
if {!$paths} {
  puts "FAIL input: no hold path through a hold buffer"
  exit 1
}
puts [format "hold paths of %s, %s: %d paths through %d hold buffers, %d short without their chain, worst %.1f ps" \
  $flat_top $view_name $paths [llength $holds] $short $worst]
