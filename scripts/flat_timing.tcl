# ==============================================================
# flat_timing.tcl  setup and hold across the hierarchy
# ==============================================================

source scripts/flat_design.tcl

set report_file $::env(FLAT_REPORT)
file mkdir [file dirname $report_file]

# Slack (ps), start and end of the worst path, or nothing
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# ==============================================================
# Clocks and endpoints
# ==============================================================
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend flat_faults "[llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 2]"
}

# Forwarded clock outputs and the ends that only set_max_delay bounds are
# expected among the unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set clock_outputs 0
set bounded 0
set open_ends {}
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} { continue }
  set port [get_ports -quiet $name]
  if {[llength $port] && [sta::is_clock [sta::get_port_pin $port]]} {
    incr clock_outputs
    continue
  }
  set kept 1
  foreach pattern [split $::env(FLAT_BOUNDED_ENDS)] {
    if {[string match $pattern $name]} { set kept 0 }
  }
  if {$kept} {
    lappend open_ends $name
  } else {
    incr bounded
  }
}
if {[llength $open_ends]} {
  lappend flat_faults "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 2]"
}

# ==============================================================
# Clock gating checks
# ==============================================================
# A clock gate and its enable latch stand inside one level, whose
# sign-off times the pair. In shift the timer also infers a check at
# each partition's clock mux, where the stopped divider cannot change
# the test clock. These checks are reported apart and left out of setup
# and hold.
set gating_group [list {gated clock}]
set gating {}
set gating_cells {}
if {[sta::is_path_group_name [lindex $gating_group 0]]} {
  foreach delay {max min} {
    set ends [find_timing_paths -path_group $gating_group -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { continue }
    set failing 0
    foreach end $ends {
      if {[get_property $end slack] < 0} { incr failing }
      lappend gating_cells [get_cells -of_objects [get_property $end endpoint]]
    }
    set end [lindex $ends 0]
    dict set gating $delay [list [llength $ends] $failing [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
if {[llength $gating_cells]} {
  set_disable_inferred_clock_gating [lsort -unique $gating_cells]
}

# ==============================================================
# Whole design
# ==============================================================
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  lappend flat_faults "no timed path"
}

set report [open $report_file w]
puts $report "flat timing of $flat_top, mode $flat_mode, corner $flat_corner"
puts $report [join $flat_parasitics_lines "\n"]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file

# ==============================================================
# Paths across a partition's boundary
# ==============================================================
# Into the partition through its input pins, out through its outputs
set crossing {}
foreach instance $flat_instances {
  set inputs  [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach delay {max min} {
    foreach side {in out} pins [list $inputs $outputs] {
      set path [worst_path $delay -through $pins]
      if {![llength $path]} {
        lappend flat_faults "no $delay path $side of $instance"
        continue
      }
      dict set crossing $instance $delay $side $path
    }
  }
}

# Worst crossing path of each kind, reported in full
set worst_crossing {}
foreach delay {max min} {
  foreach side {in out} {
    set worst {}
    foreach instance $flat_instances {
      if {![dict exists $crossing $instance $delay $side]} { continue }
      set path [dict get $crossing $instance $delay $side]
      if {![llength $worst] || [lindex $path 0] < [lindex $worst 1]} {
        set worst [list $instance {*}$path]
      }
    }
    if {[llength $worst]} {
      dict set worst_crossing $delay $side $worst
      set through [get_pins -filter "direction == [expr {$side eq {in} ? {input} : {output}}]" [lindex $worst 0]/*]
      report_checks -path_delay $delay -through $through -format full_clock_expanded -digits 1 >> $report_file
    }
  }
}

# ==============================================================
# Report
# ==============================================================
set verdict [expr {![llength $flat_faults] && $setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
set block_text [expr {$flat_block eq "" ? "none" : "[llength $flat_instances] instances of $flat_block"}]

puts ""
puts "flat timing of $flat_top, mode $flat_mode, corner $flat_corner"
puts [format "  %-22s %s" partitions $block_text]
puts [join $flat_parasitics_lines "\n"]
puts [format "  %-22s %d loaded drivers unannotated, %d unloaded drivers left out" annotation [llength $unannotated] $unloaded_drivers]
puts [format "  %-22s %d clock pins, %d without a clock" registers [llength $clock_pins] [llength $unclocked]]
puts [format "  %-22s %d unconstrained, %d clock outputs and %d bounded ends left out" endpoints \
  [expr {[llength $open_ends] + $clock_outputs + $bounded}] $clock_outputs $bounded]
puts [format "  %-22s WNS %8.1f ps  TNS %10.1f ps  %s" setup $setup_wns $setup_tns [expr {$setup_wns >= 0 ? "PASS" : "FAIL"}]]
puts [format "  %-22s WNS %8.1f ps  TNS %10.1f ps  %s" hold $hold_wns $hold_tns [expr {$hold_wns >= 0 ? "PASS" : "FAIL"}]]
dict for {delay figures} $gating {
  lassign $figures count failing slack end
  puts [format "  %-22s %d ends, %d below 0, worst %.1f ps at %s, left to each level" \
    "clock gating [expr {$delay eq {max} ? {setup} : {hold}}]" $count $failing $slack $end]
}

if {[llength $flat_instances]} {
  puts [format "  %-22s %9s %9s %9s %9s" "crossing slack (ps)" "setup in" "setup out" "hold in" "hold out"]
  foreach instance $flat_instances {
    set row {}
    foreach delay {max min} {
      foreach side {in out} {
        lappend row [expr {[dict exists $crossing $instance $delay $side] ?
                           [format %.1f [lindex [dict get $crossing $instance $delay $side] 0]] : "none"}]
      }
    }
    puts [format "  %-22s %9s %9s %9s %9s" $instance {*}$row]
  }
  dict for {delay sides} $worst_crossing {
    dict for {side worst} $sides {
      lassign $worst instance slack start end
      puts [format "  worst %-5s %-3s %-8s %8.1f ps  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        $side $instance $slack $start $end]
    }
  }
}
foreach fault $flat_faults {
  puts "  fault: $fault"
}
puts "  paths: $report_file"
puts "$verdict flat timing $flat_top $flat_mode $flat_corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
