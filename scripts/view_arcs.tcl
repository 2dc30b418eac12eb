# ==============================================================
# view_arcs.tcl  timing view arcs against the partition's own paths
# ==============================================================

# Both sides are measured alike, on the worst path from the pin with no
# input delay or to the pin with no output delay. The view side runs in
# a second session of the same tool, on a wrapper that holds one
# instance of the view.
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
if {[info commands ::pnr_hook_view_arcs] ne ""} {
  ::pnr_hook_view_arcs
}

set side        [expr {[info exists ::env(ARCS_SIDE)] ? $::env(ARCS_SIDE) : "partition"}]
set clock_name  $::env(ARCS_CLOCK)
set pins        $::env(ARCS_PINS)
set clock_slew  $::env(ARCS_CLOCK_SLEW)
set input_slew  $::env(ARCS_INPUT_SLEW)
set output_load $::env(ARCS_LOAD)
set work_dir    $::env(ARCS_WORK)
file mkdir $work_dir

# Input: {setup hold}, output: {late early}, clock output: {late early}
proc pin_figures {port clock_name} {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set figures {}
    foreach side {late early} {
      set found {}
      foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r\s+([-\d.]+):([-\d.]+)} $text] {
        lappend found [set $side]
      }
      if {![llength $found]} {
        error "no rising clock arrival at [get_full_name $port]"
      }
      lappend figures [expr {$side eq "late" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
    }
    return [list clock {*}$figures ""]
  }

  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set_input_delay 0 -clock $clock_name $port
  } else {
    set_output_delay 0 -clock $clock_name $port
  }
  set figures {}
  set ends {}
  foreach delay {max min} {
    set direction [expr {$input ? "-from" : "-to"}]
    set end [lindex [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
      error "no $delay path through [get_full_name $port]"
    }
    # Arrival from the launching edge, whichever cycle the timer pairs
    set arrival [expr {[[$end path] arrival] * 1e12}]
    if {$input} {
      set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
      set margin  [expr {[$end margin] * 1e12}]
      lappend figures [expr {$delay eq "max" ? $arrival + $margin - $latency : $margin + $latency - $arrival}]
      lappend ends "[get_full_name [get_property $end endpoint]][expr {[$end is_latch_check] ? { (latch)} : {}}]"
    } else {
      lappend figures $arrival
      lappend ends [get_full_name [get_property $end startpoint]]
    }
  }
  return [list [expr {$input ? "input" : "output"}] {*}$figures [lindex $ends 0]]
}

proc all_figures {pins clock_name} {
  set found {}
  foreach name $pins {
    dict set found $name [pin_figures [get_ports $name] $clock_name]
  }
  return $found
}

# Slews and loads at which the top looks the view up
proc port_environment {pins clock_name clock_slew input_slew output_load} {
  set_input_transition $clock_slew [get_ports $clock_name]
  foreach name $pins {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_transition $input_slew $port
    } else {
      set_load $output_load $port
    }
  }
}

# ==============================================================
# View side
# ==============================================================
if {$side eq "view"} {
  read_liberty $::env(ARCS_VIEW)
  read_verilog $work_dir/wrapper.v
  link_design arcs_wrapper
  create_clock -name $clock_name -period $::env(ARCS_PERIOD) [get_ports $clock_name]
  set_propagated_clock [all_clocks]
  port_environment $pins $clock_name $clock_slew $input_slew $output_load
  set output [open $work_dir/view.txt w]
  puts $output [all_figures $pins $clock_name]
  close $output
  exit 0
}

# ==============================================================
# Partition side
# ==============================================================
set ::sdc_for_views 1
set ::clock_tree_built 1
read_db $::env(ARCS_DB)
foreach file $::env(ARCS_LIBS) {
  read_liberty $file
}
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARCS_SPEF)
port_environment $pins $clock_name $clock_slew $input_slew $output_load

set derated [all_figures $pins $clock_name]
foreach {edge factor} {-early 1.0 -late 1.0} {
  set_timing_derate $edge $factor -cell_delay
  set_timing_derate $edge $factor -net_delay
}
set underated [all_figures $pins $clock_name]

# Wrapper with each bus of the named pins whole
set buses {}
foreach name [concat $clock_name $pins] {
  set base [regsub {\[\d+\]$} $name ""]
  if {[dict exists $buses $base]} { continue }
  set bits [lmap port [get_ports -quiet "$base\[*\]"] {
    regsub {^.*\[(\d+)\]$} [get_full_name $port] {\1}
  }]
  set direction [get_property [lindex [get_ports [expr {[llength $bits] ? "$base\[*\]" : $base}]] 0] direction]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  dict set buses $base [list $direction $range]
}
set wrapper [open $work_dir/wrapper.v w]
puts $wrapper "module arcs_wrapper ([join [dict keys $buses] {, }]);"
dict for {base spec} $buses {
  puts $wrapper "  [lindex $spec 0] [lindex $spec 1]$base;"
}
set connections [lmap base [dict keys $buses] { string cat "." $base "(" $base ")" }]
puts $wrapper "  [[ord::get_db_block] getName] view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# The view's figures from a session of its own
set period [expr {[get_property [get_clocks $clock_name] period]}]
exec env ARCS_SIDE=view ARCS_PERIOD=$period [info nameofexecutable] -no_splash -no_init -threads 1 -exit \
  [info script] > $work_dir/view.log 2>@1
set input [open $work_dir/view.txt]
set view [read $input]
close $input

# ==============================================================
# Report
# ==============================================================
# Checks are held to the derated paths, delays to the underated ones,
# which the top derates itself
puts ""
puts "view arcs against the partition's own paths (ps), $::env(ARCS_VIEW)"
puts [format "  clock slew %.1f ps, input slew %.1f ps, output load %.2f fF" $clock_slew $input_slew $output_load]
puts [format "  %-18s %-6s %9s %9s %9s %9s  %s" pin figure view derated underated difference "path end"]
foreach name $pins {
  lassign [dict get $view $name] kind view_a view_b
  lassign [dict get $derated $name] kind derated_a derated_b end
  lassign [dict get $underated $name] kind underated_a underated_b
  set labels [dict get {input {setup hold} output {late early} clock {late early}} $kind]
  foreach label $labels view_value [list $view_a $view_b] derated_value [list $derated_a $derated_b] \
      underated_value [list $underated_a $underated_b] {
    set held [expr {$kind eq "input" ? $derated_value : $underated_value}]
    puts [format "  %-18s %-6s %9.1f %9.1f %9.1f %9.1f  %s" $name $label $view_value $derated_value \
      $underated_value [expr {$view_value - $held}] $end]
  }
}
