# ==============================================================
# west_offsets.tcl  west hold budgets against the flat clock tree
# ==============================================================

source scripts/flat_design.tcl

if {![llength $flat_instances]} {
  puts "FAIL input: $flat_top holds no partition instances"
  exit 1
}
set report_file $::env(WEST_REPORT)
file mkdir [file dirname $report_file]

# ==============================================================
# Budgets of the partition's constraints
# ==============================================================
# Each minimum delay of a port group that the partition's constraints
# take from the mean arrival of a clock, with its value as it stands on
# that line. Numbers and port groups are followed through the project's
# own sourced files; a value or group that is not parsed fails.
proc budget_lines {path numbers groups references budgets} {
  upvar $numbers number $groups group $references reference $budgets budget
  set channel [open [flat_input $path] r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      budget_lines $sourced number group reference budget
    } elseif {[regexp {^set\s+(\w+)\s+(-?[0-9.]+)$} $line -> name value] && [string is double -strict $value]} {
      dict set number $name $value
    } elseif {[regexp {^set\s+(\w+)\s+\[get_ports\s+(?:-filter\s+"direction == (input|output)"\s+)?\{?([^\]\}]+)\}?\]$} \
                 $line -> name direction patterns]} {
      dict set group $name [list $direction $patterns]
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
      dict set reference $name $clock
    } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-min\s+(\S+)\s+\$(\w+)$} \
                 $line -> side name value ports]} {
      if {![dict exists $reference $name]} { continue }
      if {[string index $value 0] eq "\$"} {
        set variable [string range $value 1 end]
        if {![dict exists $number $variable]} {
          puts "FAIL input: $path: the value of $value is not parsed in '$line'"
          exit 1
        }
        set source "$variable = [dict get $number $variable]"
        set value [dict get $number $variable]
      } elseif {[string is double -strict $value]} {
        set source "literal"
      } else {
        puts "FAIL input: $path: '$value' is not parsed in '$line'"
        exit 1
      }
      if {![dict exists $group $ports]} {
        puts "FAIL input: $path: the port group \$$ports is not parsed in '$line'"
        exit 1
      }
      lappend budget [list $side [dict get $reference $name] $value $source $ports [dict get $group $ports]]
    }
  }
}

set west_sdc $::env(WEST_SDC)
set numbers {}
set groups {}
set references {}
set budgets {}
budget_lines $west_sdc numbers groups references budgets
if {![llength $budgets]} {
  puts "FAIL input: $west_sdc takes no port's minimum delay from a mean clock arrival"
  exit 1
}

# One budget and one clock for each side
set budget_of {}
set clock ""
foreach entry $budgets {
  lassign $entry side reference value source ports
  if {$clock eq ""} { set clock $reference }
  if {$reference ne $clock} {
    puts "FAIL input: $west_sdc takes its budgets from both $clock and $reference"
    exit 1
  }
  if {[dict exists $budget_of $side] && [lindex [dict get $budget_of $side] 0] != $value} {
    puts "FAIL input: $west_sdc gives the ${side}s two minimum budgets, [lindex [dict get $budget_of $side] 0] and $value"
    exit 1
  }
  dict set budget_of $side [list $value $source]
}
foreach side {input output} {
  if {![dict exists $budget_of $side]} {
    puts "FAIL input: $west_sdc holds no minimum $side budget against the mean arrival"
    exit 1
  }
}
if {![llength [get_clocks -quiet $clock]]} {
  puts "FAIL input: the partition's budget clock $clock is not a clock of $flat_top in mode $flat_mode"
  exit 1
}
set rise_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]

# ==============================================================
# Mean leaf of each partition
# ==============================================================
# As the constraints' at_mean_arrival counts it: rising-edge registers
# of the clock, without macros and cells that drive a clock, each taken
# midway between its early and late arrival of the rising edge
proc leaf_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list [expr {$early - $::rise_edge}] [expr {$late - $::rise_edge}]
}

proc instance_of {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::flat_instances ? $first : ""}
}

set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [instance_of $name]
  if {$instance eq ""} { continue }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set drives_clock 1 }
  }
  if {$drives_clock} { continue }
  set times [leaf_arrival $pin $clock]
  if {![llength $times]} { continue }
  lassign $times early late
  dict lappend sinks $instance [expr {($early + $late) / 2.0}]
}

set means {}
foreach instance $flat_instances {
  if {![dict exists $sinks $instance]} {
    puts "FAIL input: no $clock register of $instance has a rising arrival"
    exit 1
  }
  set values [dict get $sinks $instance]
  dict set means $instance [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# ==============================================================
# Launching and capturing registers
# ==============================================================
# Clock pin time, the next pin's time, the capture clock pin time and
# the hold time of one min path, from the timer's full report, each
# less its clock edge
proc path_times {args} {
  with_output_to_variable text { report_checks -path_delay min -format full_clock_expanded -digits 3 {*}$args }
  set launch {}
  set capture {}
  set hold {}
  set edge {}
  set after_clock 0
  set section launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time name -]} {
      set edge $time
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+\S+\s+library hold time} $line -> value]} {
      set hold $value
      continue
    }
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} { continue }
    set time [expr {$time - $edge}]
    if {$section eq "launch"} {
      lappend launch $pin $time
    } else {
      lappend capture $pin $time
    }
  }
  list $launch $capture $hold
}

# Start points of an input pin, end points of an output pin, sorted into
# registers on the budget clock and other start or end points
proc registers_at {pin side} {
  if {$side eq "input"} {
    set found [get_fanin -to $pin -startpoints_only -flat]
  } else {
    set found [get_fanout -from $pin -endpoints_only -flat]
  }
  set registers {}
  set others {}
  foreach object $found {
    set name [get_full_name $object]
    if {[string first / $name] < 0 || ![llength [get_pins -quiet $name]]} {
      lappend others "port $name"
      continue
    }
    set cell [get_cells -of_objects [get_pins $name]]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {$side eq "input" && ![get_property [get_pins $name] is_clock]} {
      lappend others "pin $name"
      continue
    }
    if {$side eq "output" && ![llength $clock_pins]} {
      lappend others "pin $name"
      continue
    }
    set clocks {}
    foreach clock_pin [expr {$side eq "input" ? [get_pins $name] : $clock_pins}] {
      set clocks [concat $clocks [lmap found [get_property $clock_pin clocks] {get_name $found}]]
    }
    if {$::clock ni $clocks} {
      lappend others "[expr {$side eq {input} ? {launcher} : {capturer}}] $name on [join [lsort -unique $clocks] {, }]"
      continue
    }
    lappend registers $name
  }
  list $registers $others
}

# Least supported input budget of one launcher: its clock to output on
# the min paths through the pin, rising and falling there, less the
# amount by which its early leaf comes before the partition's mean
proc launcher_figures {clock_pin pin mean} {
  set best {}
  foreach through {-rise_through -fall_through} {
    lassign [path_times -from [get_pins $clock_pin] $through $pin] launch
    set at [lsearch -exact $launch $clock_pin]
    if {$at < 0 || [llength $launch] < $at + 4} { continue }
    set leaf [lindex $launch [expr {$at + 1}]]
    set output [lindex $launch [expr {$at + 3}]]
    set to_output [expr {$output - $leaf}]
    set offset [expr {$mean - $leaf}]
    set supported [expr {$to_output - $offset}]
    if {![llength $best] || $supported < [lindex $best 2]} {
      set best [list $offset $to_output $supported $leaf $clock_pin]
    }
  }
  return $best
}

# Least supported output budget of one capturer: its late leaf after the
# partition's mean plus its hold time, on the min paths through the pin
proc capturer_figures {end pin mean} {
  set best {}
  foreach through {-rise_through -fall_through} {
    lassign [path_times $through $pin -to [get_pins $end]] launch capture hold
    if {$hold eq "" || [llength $capture] < 2} { continue }
    set leaf [lindex $capture end]
    set offset [expr {$leaf - $mean}]
    set supported [expr {-($offset + $hold)}]
    if {![llength $best] || $supported < [lindex $best 2]} {
      set best [list $offset $hold $supported $leaf [lindex $capture end-1]]
    }
  }
  return $best
}

# ==============================================================
# Ports of each partition
# ==============================================================
set rows {}
set worst {}
set counts {}
set outside {}
set untimed {}
foreach entry $budgets {
  lassign $entry side reference value source ports group
  lassign $group direction patterns
  if {$direction ne "" && $direction ne $side} {
    puts "FAIL input: $west_sdc: \$$ports holds ${direction}s but takes an $side delay"
    exit 1
  }
  foreach instance $flat_instances {
    lassign [dict get $means $instance] mean
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet -filter "direction == $side" $instance/$pattern]]
    }
    if {![llength $pins]} {
      lappend flat_faults "$instance has no $side pin of \$$ports ($patterns)"
      continue
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      lassign [registers_at $pin $side] registers others
      dict incr counts [list $instance $side pins]
      foreach other $others {
        dict lappend outside [list $instance $side] "$name $other"
      }
      # A pin with no start or end point along enabled timing arcs is
      # unloaded or undriven, or held by the mode's case analysis where
      # the arcs of all kinds still reach one
      if {![llength $registers] && ![llength $others]} {
        if {$side eq "input"} {
          set reached [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]
        } else {
          set reached [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]
        }
        if {![llength $reached]} {
          dict lappend outside [list $instance $side] "$name [expr {$side eq {input} ? {undriven} : {unloaded}}]"
        } elseif {[llength [find_timing_paths -path_delay min_max -through $pin -group_path_count 1]]} {
          lappend flat_faults "no register found at the timed pin $name"
        } else {
          dict lappend outside [list $instance $side] "$name untimed in this mode"
        }
        continue
      }
      if {![llength $registers]} { continue }
      foreach register $registers {
        if {$side eq "input"} {
          set figures [launcher_figures $register $pin $mean]
        } else {
          set figures [capturer_figures $register $pin $mean]
        }
        if {![llength $figures]} {
          lappend untimed "$name $register"
          continue
        }
        lassign $figures offset own supported leaf clock_pin
        set middle [leaf_arrival [get_pins $clock_pin] $clock]
        if {[llength $middle]} {
          set middle [expr {([lindex $middle 0] + [lindex $middle 1]) / 2.0}]
          set middle_offset [expr {$side eq "input" ? $mean - $middle : $middle - $mean}]
          set middle_supported [expr {$side eq "input" ? $own - $middle_offset : -($middle_offset + $own)}]
        } else {
          lappend flat_faults "$register has no arrival at its clock pin"
          continue
        }
        dict incr counts [list $instance $side registers]
        lappend rows [list $instance $side $name $register $leaf $offset $own $supported $middle_supported]
        set key [list $instance $side]
        if {![dict exists $worst $key] || $middle_supported < [lindex [dict get $worst $key] 6]} {
          dict set worst $key [list $name $register $leaf $offset $own $supported $middle_supported]
        }
      }
    }
  }
}
if {[llength $untimed]} {
  lappend flat_faults "[llength $untimed] registers without a min path through their pin, such as [lrange $untimed 0 2]"
}

# ==============================================================
# Report
# ==============================================================
proc tenths {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

set budget_in  [lindex [dict get $budget_of input] 0]
set budget_out [lindex [dict get $budget_of output] 0]

set report [open $report_file w]
puts $report "west offsets of $flat_top, mode $flat_mode, corner $flat_corner, against $west_sdc"
puts $report [join $flat_parasitics_lines "\n"]
puts $report ""
puts $report [format "%-9s %-6s %-18s %-66s %7s %7s %7s %9s %9s" instance side pin register leaf offset own derated midway]
foreach row [lsort -index 7 -real $rows] {
  lassign $row instance side name register leaf offset own supported middle_supported
  puts $report [format "%-9s %-6s %-18s %-66s %7.1f %7.1f %7.1f %9.1f %9s" \
    $instance $side [lindex [split $name /] end] $register $leaf $offset $own $supported [tenths $middle_supported]]
}
puts $report ""
puts $report "start and end points that are no register of $clock"
dict for {key names} $outside {
  foreach name $names { puts $report "  $name" }
}
close $report

puts ""
puts "west offsets of $flat_top, mode $flat_mode, corner $flat_corner, clock $clock, times in ps"
puts [join $flat_parasitics_lines "\n"]
puts [format "  %-22s %s" constraints $west_sdc]
foreach side {input output} {
  lassign [dict get $budget_of $side] value source
  puts [format "  %-22s %s ps (%s)" "$side minimum" $value $source]
}
puts "  offset: how far an input's launching leaf (early) comes before the partition's mean,"
puts "  or an output's capturing leaf (late) after it; own: clock to output or hold time;"
puts "  derated: the budget that this offset and own figure support, for information;"
puts "  midway: the supported budget with the register's leaf midway, as the mean is taken,"
puts "  which the budget is judged against (the specification's derivation, section 6);"
puts "  flat hold: the worst hold slack through the pin"
puts [format "  %-9s %6s %-6s %4s %4s  %-14s %-64s %6s %5s %9s %6s %6s %6s  %s" \
  instance mean side pins regs pin register offset own derated midway budget "flat hold" verdict]

set verdicts {}
foreach instance $flat_instances {
  lassign [dict get $means $instance] mean leaves
  foreach side {input output} {
    set key [list $instance $side]
    set budget [expr {$side eq "input" ? $budget_in : $budget_out}]
    set pins [expr {[dict exists $counts [list $instance $side pins]] ? [dict get $counts [list $instance $side pins]] : 0}]
    set registers [expr {[dict exists $counts [list $instance $side registers]] ? [dict get $counts [list $instance $side registers]] : 0}]
    if {![dict exists $worst $key]} {
      lappend flat_faults "$instance has no $side register on $clock to judge"
      continue
    }
    lassign [dict get $worst $key] name register leaf offset own supported middle_supported
    set verdict [expr {$budget <= $middle_supported + 1e-6 ? "PASS" : "FAIL"}]
    lappend verdicts $verdict
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name] -group_path_count 1] 0]
    set flat_hold [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    puts [format "  %-9s %6.1f %-6s %4d %4d  %-14s %-64s %6.1f %5.1f %9.1f %6s %6s %9s  %s" \
      $instance $mean $side $pins $registers [lindex [split $name /] end] $register $offset $own $supported \
      [tenths $middle_supported] $budget $flat_hold $verdict]
  }
}
dict for {key names} $outside {
  lassign $key instance side
  puts [format "  %-9s %s pins with start or end points outside the check: %d, such as %s" \
    $instance $side [llength $names] [lindex $names 0]]
}
puts "  every port and register: $report_file"

foreach fault $flat_faults {
  puts "  fault: $fault"
}
set verdict [expr {[llength $flat_faults] || "FAIL" in $verdicts || ![llength $verdicts] ? "FAIL" : "PASS"}]
puts "$verdict west offsets $flat_top $flat_mode $flat_corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
