# ==============================================================
# check_clocks.tcl  insertion delay and skew on the flat design
# ==============================================================

source scripts/flat_design.tcl

set judged [expr {$::env(CLOCK_JUDGED) eq "1"}]

# ==============================================================
# Leaves
# ==============================================================
# Edge-triggered register clock pins and SRAM clock pins. The divider
# registers make the divided clocks and are clocked apart on purpose,
# and latches stand at clock gates or serve shift alone, so both are
# left out and counted.
set leaves {}
set dividers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set divider 0
  foreach pattern [split $::env(CLOCK_DIVIDERS)] {
    if {[string match $pattern $name]} { set divider 1 }
  }
  if {$divider} {
    lappend dividers $pin
  } else {
    lappend leaves $pin
  }
}
set register_leaves [llength $leaves]
set latches [llength [all_registers -level_sensitive -clock_pins]]

foreach master $::env(CLOCK_MACROS) {
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      lappend leaves $pin
    }
  }
}
set macro_leaves [expr {[llength $leaves] - $register_leaves}]

# Arrival of the rising source edge at a pin, midway between early and
# late, for each clock that reaches it: {clock ps ...}
proc leaf_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      lappend found $clock [expr {($rise_early + $rise_late) / 2.0}]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      lappend found $clock [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  return $found
}

# Level of a leaf: the partition instance that holds it, or the top
proc leaf_level {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::flat_instances ? $first : $::flat_top}
}

# Domains by clock name pattern: {domain pattern ...}
set domains {}
foreach entry $::env(CLOCK_DOMAINS) {
  lassign [split $entry =] domain pattern
  dict set domains $domain $pattern
}

# ==============================================================
# Arrivals by domain and level
# ==============================================================
set arrivals {}
set missing {}
set unmatched {}
set rise_edges {}
foreach pin $leaves {
  set name [get_full_name $pin]
  set found [leaf_arrivals $pin]
  if {![llength $found]} {
    lappend missing $name
    continue
  }
  set matched 0
  foreach {clock time} $found {
    if {![dict exists $rise_edges $clock]} {
      dict set rise_edges $clock [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    }
    set time [expr {$time - [dict get $rise_edges $clock]}]
    dict for {domain pattern} $domains {
      if {[string match $pattern $clock]} {
        dict lappend arrivals [list $domain [leaf_level $name]] $time
        set matched 1
      }
    }
  }
  if {!$matched} {
    lappend unmatched "$name ([join [dict keys $found] {, }])"
  }
}
if {[llength $missing]} {
  lappend flat_faults "[llength $missing] leaves without a clock arrival, such as [lrange $missing 0 2]"
}
if {[llength $unmatched]} {
  lappend flat_faults "[llength $unmatched] leaves on no domain's clock, such as [lrange $unmatched 0 2]"
}

proc summary {values} {
  set least [tcl::mathfunc::min {*}$values]
  set largest [tcl::mathfunc::max {*}$values]
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $least $largest
}

# Limits of this level: {domain ps}
set insertion_limits {}
foreach entry $::env(CLOCK_INSERTION_LIMITS) {
  lassign [split $entry =] domain limit
  dict set insertion_limits $domain $limit
}
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set spread_domain $::env(CLOCK_SPREAD_DOMAIN)
set spread_limit $::env(CLOCK_SPREAD_LIMIT)

proc judge {value limit} {
  if {!$::judged} { return "not judged" }
  if {$value > $limit} { return "FAIL" }
  return "PASS"
}

# ==============================================================
# Report
# ==============================================================
puts ""
puts "clock arrivals of $flat_top, mode $flat_mode, corner $flat_corner, from the clock port, midway between early and late"
puts [join $flat_parasitics_lines "\n"]
puts [format "  leaves: %d register and %d SRAM clock pins; left out %d divider and %d latch clock pins" \
  $register_leaves $macro_leaves [llength $dividers] $latches]
foreach pin $dividers {
  set found [leaf_arrivals $pin]
  puts [format "  divider %-56s %s" [get_full_name $pin] \
    [join [lmap {clock time} $found {format "%s %.1f ps" $clock $time}] ", "]]
}
puts [format "  %-9s %-10s %7s %8s %8s %8s" domain level leaves mean least largest]

set verdicts {}
dict for {domain pattern} $domains {
  set levels [lsort -dictionary [lmap key [dict keys $arrivals] {
    if {[lindex $key 0] ne $domain} { continue }
    lindex $key 1
  }]]
  if {![llength $levels]} {
    lappend flat_faults "domain $domain ($pattern) has no leaves"
    continue
  }
  set all {}
  set level_means {}
  foreach level $levels {
    set values [dict get $arrivals [list $domain $level]]
    lassign [summary $values] count mean least largest
    puts [format "  %-9s %-10s %7d %8.1f %8.1f %8.1f" $domain $level $count $mean $least $largest]
    set all [concat $all $values]
    if {$level ne $flat_top} { dict set level_means $level $mean }
  }
  lassign [summary $all] count mean least largest
  puts [format "  %-9s %-10s %7d %8.1f %8.1f %8.1f" $domain all $count $mean $least $largest]

  if {[dict exists $insertion_limits $domain]} {
    set limit [dict get $insertion_limits $domain]
    set verdict [judge $largest $limit]
    lappend verdicts $verdict
    puts [format "  %-9s insertion %8.1f ps, limit %4d ps  %s" $domain $largest $limit $verdict]
  }
  set skew [expr {$largest - $least}]
  set verdict [judge $skew $skew_limit]
  lappend verdicts $verdict
  puts [format "  %-9s skew      %8.1f ps, limit %4d ps  %s" $domain $skew $skew_limit $verdict]

  if {$domain eq $spread_domain && $spread_limit ne ""} {
    if {[dict size $level_means] != [llength $flat_instances] || ![llength $flat_instances]} {
      lappend flat_faults "$domain has leaves in [dict size $level_means] of [llength $flat_instances] partitions"
    } else {
      set means [dict values $level_means]
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set verdict [judge $spread $spread_limit]
      lappend verdicts $verdict
      puts [format "  %-9s spread of the partitions' means %6.1f ps, limit %4d ps  %s" $domain $spread $spread_limit $verdict]
    }
  }
}

foreach fault $flat_faults {
  puts "  fault: $fault"
}
set verdict [expr {[llength $flat_faults] || "FAIL" in $verdicts ? "FAIL" : "PASS"}]
set scope [expr {$judged ? "" : " (figures only, limits apply at the slow corner)"}]
puts "$verdict clock arrivals $flat_top $flat_mode $flat_corner$scope"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
