# ==============================================================
# cts.tcl  clock trees, divider path, timing repair
# ==============================================================

source flow/common.tcl

read_db $level_dir/5_1_stitch.odb
read_scenes $clock(modes) $clock(corners)
set_layer_values
set_dont_use $place(dont_use)
set_routing_layers -signal $place(routing_layers) -clock $place(clock_layers)
set_wire_rc -clock -layer $place(clock_wire_layer)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================
# Divided clock path
# ==============================================================
# From the divided clock's root (the clock mux) back to the divider
# register through single-input cells
set mux_pin  [get_property [get_clocks $clock(divided)] sources]
set mux      [$block findInst [get_full_name [get_cells -of_objects $mux_pin]]]
set divider  [$block findInst [get_full_name [get_cells $clock(divider)]]]
set port_net [[$block findBTerm $clock(source)] getNet]

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set path_cells [list $divider $mux]
set test_inputs {}
foreach input [signal_inputs $mux] {
  if {[$input getNet] eq $port_net} {
    lappend test_inputs $input
    continue
  }
  set driver [net_driver [$input getNet]]
  set walked {}
  while {$driver ne "" && $driver ne $divider && [llength [signal_inputs $driver]] == 1} {
    lappend walked $driver
    set driver [net_driver [[lindex [signal_inputs $driver] 0] getNet]]
  }
  if {$driver eq $divider} {
    lappend path_cells {*}$walked
  }
}
set path_cells [lsort -unique $path_cells]
if {![llength $test_inputs]} {
  error "cts: the clock mux [$mux getName] takes no input from $clock(source)"
}

# LVT cells of the clock budget
foreach inst $path_cells {
  set base [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  if {![dict exists $clock(path_cells) $base]} {
    error "cts: no clock path cell is set for [$inst getName] ([[$inst getMaster] getName])"
  }
  $inst swapMaster [$db findMaster [dict get $clock(path_cells) $base]]
}

# The forwarded clock port hangs on the mux during the build, without the
# port buffer that it got with the other ports
set forward_port [$block findBTerm $clock(forwarded)]
set forward_driver [net_driver [$forward_port getNet]]
if {$forward_driver ne "" && $forward_driver ne $mux} {
  remove_buffers [get_cells [$forward_driver getName]]
}

# The mux's test inputs wait outside the tree while it is built, so the
# clk_ch registers get a tree of their own below the mux
set waiting_net [odb::dbNet_create $block clock_test_waiting]
foreach input $test_inputs {
  $input disconnect
  $input connect $waiting_net
}

# ==============================================================
# Trees
# ==============================================================
estimate_parasitics -placement
stage_hook cts
clock_tree_synthesis -buf_list $clock(buffers) {*}[tree_options $clock(max_skew)] {*}$clock(options)

# The divider is clocked straight from the pin, ahead of the clk_core
# tree
set divider_clock [$divider findITerm CLK]
if {[$divider_clock getNet] ne $port_net} {
  $divider_clock disconnect
  $divider_clock connect $port_net
}

# A clock gate is a latch and an AND gate. The tree builder takes the
# latch for one more register and clocks it at the leaves, but it has to
# close when the AND's clock input rises, so it moves onto that net.
foreach inst [$block getInsts] {
  if {![string match $clock(gate_latches) [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm $clock(gate_latch_output)] getNet]
  set gate_clock {}
  while {$net ne "NULL" && $gate_clock eq ""} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { continue }
      set load_inst [$load getInst]
      set inputs [signal_inputs $load_inst]
      if {[llength $inputs] == 1} {
        foreach iterm [$load_inst getITerms] {
          if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        continue
      }
      set gated 0
      foreach iterm [$load_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set gated 1
        }
      }
      foreach input $inputs {
        if {$gated && $input ne $load && [[$input getNet] getSigType] eq "CLOCK"} { set gate_clock [$input getNet] }
      }
    }
    set net $next
  }
  if {$gate_clock ne ""} {
    set latch_clock [$inst findITerm $clock(gate_latch_clock)]
    $latch_clock disconnect
    $latch_clock connect $gate_clock
  }
}

# The forwarded clock leaves from a copy of the clk_ch leaf buffer nearest
# its pin, on that buffer's input, so it reaches the pin with the clk_ch
# registers and not from the mux
set forward_box  [[lindex [$forward_port getBPins] 0] getBBox]
set forward_x    [expr {([$forward_box xMin] + [$forward_box xMax]) / 2}]
set forward_y    [expr {([$forward_box yMin] + [$forward_box yMax]) / 2}]
set nearest {}
set nearest_distance Inf
foreach clock_pin [all_registers -clock $clock(divided) -clock_pins] {
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] findITerm [get_property $clock_pin lib_pin_name]]
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "" || $leaf eq $mux} { continue }
  lassign [$leaf getLocation] x y
  set distance [expr {abs($x - $forward_x) + abs($y - $forward_y)}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest $leaf
  }
}
if {$nearest eq ""} {
  error "cts: the tree of $clock(divided) has no leaf buffer"
}
set root_net [$forward_port getNet]
$forward_port disconnect
$root_net rename ${clock(divided)}_root
set forward_driver [odb::dbInst_create $block [$nearest getMaster] $clock(forwarded)_driver]
set leaf_input [lindex [signal_inputs $nearest] 0]
[$forward_driver findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
set forward_net [odb::dbNet_create $block $clock(forwarded)]
$forward_net setSigType CLOCK
foreach iterm [$forward_driver getITerms] {
  if {[$iterm isOutputSignal]} { $iterm connect $forward_net }
}
$forward_port connect $forward_net
$forward_driver setLocation {*}[$nearest getLocation]
$forward_driver setPlacementStatus PLACED

# ==============================================================
# Delay ahead of the clk_core tree
# ==============================================================
set ::clock_tree_built 1
set scene_first [lindex [scene_names] 0]
proc leaf_offset {} {
  set ch   [dict get [clock_leaves $::clock(divided) $::clock(offset_registers)] $::scene_first]
  set core [dict get [clock_leaves $::clock(source) $::clock(offset_registers)] $::scene_first]
  return [expr {[lindex $ch 2] - [lindex $core 2]}]
}

set delay_cells {}
estimate_parasitics -placement
set offset [leaf_offset]
set step 0.0
set report [open $level_dir/reports/5_2_cts_delay.txt w]
puts $report [format "clk_ch leaves after clk_core leaves: %.1f ps" $offset]
while {$offset - $clock(ch_after_core) > $step / 2} {
  if {[llength $delay_cells] >= $clock(delay_limit)} {
    error "cts: $clock(delay_limit) delay cells leave clk_ch [format %.1f $offset] ps after clk_core"
  }
  set trunk_pins {}
  set root_x 0
  set root_y 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $divider} { continue }
    lappend trunk_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
  set index [llength $delay_cells]
  set cell [insert_buffer -buffer_cell $clock(delay_cell) -load_pins [get_pins $trunk_pins] \
              -buffer_name clock_delay_$index -net_name clock_trunk_$index \
              -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]]
  lappend delay_cells $cell
  estimate_parasitics -placement
  set previous $offset
  set offset [leaf_offset]
  set step [expr {$previous - $offset}]
  puts $report [format "delay cell %d: clk_ch leaves after clk_core leaves: %.1f ps" $index $offset]
}

# In shift the clk_ch registers take the test clock through the mux's
# test inputs, straight from the pin: the mux and the clk_ch tree then
# take about the time of the delay cells and the clk_core tree, so the
# two sets of leaves meet.
foreach input $test_inputs {
  $input disconnect
  $input connect $port_net
}
odb::dbNet_destroy $waiting_net
close $report

# ==============================================================
# Test clock delay ahead of the clock mux
# ==============================================================
# The timing view is written from the functional constraints, where the
# clk_ch registers and mc_clk take the clock through the divider; in
# shift the test clock passes the mux alone and came 39 ps sooner at SS
# (run r24), which the view cannot show. Delay cells on the mux's test
# leg stand in for the divider's clock to output, so that both modes see
# one latency from the pin. They drive the mux's consensus term too,
# through which the timing model takes its clk_core to mc_clk arc, so
# that arc is true in both modes. The timer then infers a clock gating
# check between the two inputs of that term in the functional mode,
# which misses hold; the term never sets the output while the select
# is steady, and sign-off's timing infers no such check there.
proc ch_leaf_means {} {
  set_mode func
  set func [clock_leaves $::clock(divided)]
  set ch_pins [dict create]
  dict for {scene latencies} [::clock_arrival::sinks $::clock(divided)] {
    dict for {pin latency} $latencies { dict set ch_pins [get_full_name $pin] 1 }
  }
  set_mode shift
  set means {}
  dict for {scene latencies} [::clock_arrival::sinks $::clock(test_source)] {
    set values {}
    dict for {pin latency} $latencies {
      if {[dict exists $ch_pins [get_full_name $pin]]} { lappend values $latency }
    }
    if {![llength $values]} {
      error "cts: no clk_ch register found under $::clock(test_source) at $scene"
    }
    set corner [regsub {^[^_]+_} $scene ""]
    set func_mean [lindex [dict get $func func_$corner] 2]
    set shift_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $corner [list $func_mean $shift_mean]
  }
  set_mode func
  return $means
}

set mux_location [$mux getLocation]
set test_delay_cells {}
set report [open $level_dir/reports/5_2_cts_test_delay.txt w]
estimate_parasitics -placement
set means [ch_leaf_means]
set first_corner [lindex [dict keys $means] 0]
set step 0.0
while 1 {
  foreach corner [dict keys $means] {
    lassign [dict get $means $corner] func_mean shift_mean
    puts $report [format "%d delay cells, %-5s clk_ch leaves: func %.1f ps, shift %.1f ps, apart %.1f ps" \
      [llength $test_delay_cells] $corner $func_mean $shift_mean [expr {$func_mean - $shift_mean}]]
  }
  lassign [dict get $means $first_corner] func_mean shift_mean
  set apart [expr {$func_mean - $shift_mean}]
  if {$apart <= $step / 2} { break }
  if {[llength $test_delay_cells] >= $clock(test_delay_limit)} {
    error "cts: $clock(test_delay_limit) test clock delay cells leave shift [format %.1f $apart] ps early"
  }
  set index [llength $test_delay_cells]
  set loads [lmap input $test_inputs {format "%s/%s" [[$input getInst] getName] [[$input getMTerm] getName]}]
  set cell [insert_buffer -buffer_cell $clock(test_delay_cell) -load_pins [get_pins $loads] \
              -buffer_name clock_test_delay_$index -net_name clock_test_$index \
              -location [list [expr {[lindex $mux_location 0] / double($dbu)}] [expr {[lindex $mux_location 1] / double($dbu)}]]]
  lappend test_delay_cells $cell
  estimate_parasitics -placement
  set means [ch_leaf_means]
  lassign [dict get $means $first_corner] func_mean shift_mean
  set step [expr {$apart - ($func_mean - $shift_mean)}]
}
close $report

# Repair leaves the hand-built clock path as it is
set_dont_touch [get_cells [lmap inst [concat $path_cells $forward_driver] {$inst getName}]]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
if {[llength $test_delay_cells]} {
  set_dont_touch $test_delay_cells
}

# ==============================================================
# Port budgets from the built tree
# ==============================================================
foreach mode $clock(modes) {
  read_sdc -mode $mode [dict get $level_sdc_by_mode $mode]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $clock(modes) 0]

# ==============================================================
# Repair and legal places
# ==============================================================
unset_dont_use $clock(allowed)
set_dont_use $clock(barred)

estimate_parasitics -placement
hold_repair_exclusions leave
repair_timing -setup_margin $clock(setup_margin) -hold_margin $clock(hold_margin) \
  -max_buffer_percent $clock(hold_buffers) {*}[hold_repair_options]
hold_repair_exclusions restore
detailed_placement
check_placement -verbose
global_connect
check_supplies 5_2_cts

estimate_parasitics -placement
check_endpoints 5_2_cts
report_scenes 5_2_cts
save_stitched_stage 5_2_cts
