# ==============================================================
# top_cts.tcl  top clock trees, partition trunk, timing repair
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ==============================================================
# Roots and the management clock path
# ==============================================================
# The root mux is the one load of the clk_core port, and its output the
# root of every clk_core register. The management mux is the source of
# the divided clock; between it and the divider registers stand only
# single-input cells.
set port_net [[$block findBTerm $clock(source)] getNet]
set root_mux {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} { set root_mux [$iterm getInst] }
}
if {$root_mux eq ""} {
  error "cts: the port $clock(source) drives nothing"
}
set root_net [output_net $root_mux]

# The root mux stands beside the clk_core port, at the west edge of the
# core and the port's height, which is the middle of the die: placement
# put it anywhere its few signal nets pulled it, and where it stood 45 um
# north of the port the top's tree came 37 ps later before its delay
# cells and the partitions' pins 19 ps later (r36a, against r35). The
# cells that the root path gains below are placed at it, and the stage's
# legalization gives them sites.
set source_box [[lindex [[$block findBTerm $clock(source)] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
$root_mux setLocation [$core_box xMin] \
  [expr {([$source_box yMin] + [$source_box yMax]) / 2 - [[$root_mux getMaster] getHeight] / 2}]
$root_mux setPlacementStatus PLACED

# Its select inputs come from the test mode logic, whose nets are held by
# case analysis and which repair leaves alone unless told: moved, the mux
# put 336 ps of slew on its shared select net at SS (r36b), against
# 320 ps allowed
estimate_parasitics -placement
repair_design_case_ports

# No later repair sees these nets' slew either, and the tree stage's
# timing repair made the driver of the shared select net a hold buffer:
# 346 ps at the mux's select pin at SS (r36), against 320 ps. Each select
# net is driven from beside its driver by a buffer of fixed size, and that
# buffer, the buffers that repair put ahead of it and its net are kept
# from later repair.
set select_cells {}
set select_nets {}
foreach input [signal_inputs $root_mux] {
  set net [$input getNet]
  if {[llength [$net getBTerms]]} { continue }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "cts: the root mux's input [$input getMTerm] has no driver"
  }
  set upstream $driver
  while {$upstream ne "" && [llength [signal_inputs $upstream]] == 1
         && [string match {BUF*} [[$upstream getMaster] getName]]} {
    lappend select_cells [$upstream getName]
    set upstream [net_driver [[lindex [signal_inputs $upstream] 0] getNet]]
  }
  set buffer [insert_buffer -buffer_cell $clock(select_buffer) -net [get_nets [$net getName]] \
                -buffer_name clock_select_buffer -net_name clock_select \
                -location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend select_cells [$buffer getName]
  lappend select_nets [[output_net $buffer] getName]
}
if {![llength $select_nets]} {
  error "cts: the root mux has no select net"
}
set_dont_touch [get_cells $select_cells]
set_dont_touch [get_nets $select_nets]

# The clk_core port meets a buffer beside the root mux, as every other
# switching port meets one; its delay is part of the root path
set port_buffer [insert_buffer -buffer_cell $clock(port_buffer) -net [get_nets [$port_net getName]] \
                   -buffer_name clock_port_buffer -net_name clock_port \
                   -location [lmap value [$root_mux getLocation] {expr {$value / double($dbu)}}]]
set port_buffer [$block findInst [get_full_name $port_buffer]]

# A strong buffer beside the mux drives the trees, so that the mux drives
# one pin
set root_buffer [insert_buffer -buffer_cell $clock(root_buffer) -net [get_nets [$root_net getName]] \
                   -buffer_name clock_root_buffer -net_name clock_root \
                   -location [lmap value [$root_mux getLocation] {expr {$value / double($dbu)}}]]
set root_buffer [$block findInst [get_full_name $root_buffer]]
set root_net [output_net $root_buffer]

set mgmt_pin [get_property [get_clocks $clock(divided)] sources]
set mgmt_mux [$block findInst [get_full_name [get_cells -of_objects $mgmt_pin]]]
set dividers [lmap cell [get_cells $clock(divider)] {$block findInst [get_full_name $cell]}]

set path_cells [concat $root_mux $mgmt_mux $dividers]
set test_inputs {}
foreach input [signal_inputs $mgmt_mux] {
  set driver [net_driver [$input getNet]]
  if {$driver eq ""} {
    lappend test_inputs $input
    continue
  }
  set walked {}
  while {$driver ne "" && $driver ni $dividers && [llength [signal_inputs $driver]] == 1} {
    lappend walked $driver
    set driver [net_driver [[lindex [signal_inputs $driver] 0] getNet]]
  }
  if {$driver in $dividers} {
    lappend path_cells {*}$walked
  }
}
set path_cells [lsort -unique $path_cells]

# LVT cells of the clock budget
foreach inst $path_cells {
  set base [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  if {![dict exists $clock(path_cells) $base]} {
    error "cts: no clock path cell is set for [$inst getName] ([[$inst getMaster] getName])"
  }
  $inst swapMaster [$db findMaster [dict get $clock(path_cells) $base]]
}

# ==============================================================
# Sinks that wait outside the build
# ==============================================================
# SRAM clock pins and partition clock pins leave the root net; the
# management mux's test inputs, straight from the test clock port, wait
# too, so that the management registers get a tree of their own.
set sram_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $clock(sram_masters)} {
    foreach pin $clock(sram_clock_pins) {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sram_pins $iterm }
    }
  } elseif {[$master getName] eq $clock(block_master)} {
    lappend block_pins [$inst findITerm $clock(block_clock_pin)]
  }
}
set sram_waiting [odb::dbNet_create $block clock_sram_waiting]
set block_waiting [odb::dbNet_create $block clock_partition_waiting]
set test_waiting [odb::dbNet_create $block clock_test_waiting]
set test_net [[lindex $test_inputs 0] getNet]
move_pins $sram_pins $sram_waiting
move_pins $block_pins $block_waiting
move_pins $test_inputs $test_waiting

# The forwarded clock port hangs on the management mux during the build,
# without the port buffer that it got with the other ports
set forward_port [$block findBTerm $clock(forwarded)]
set forward_driver [net_driver [$forward_port getNet]]
if {$forward_driver ne "" && $forward_driver ne $mgmt_mux} {
  unset_dont_touch [get_cells [$forward_driver getName]]
  remove_buffers [get_cells [$forward_driver getName]]
}

# The partitions' forwarded clocks have no way from clk_core while their
# pins wait, so they go until the constraints are read again after the
# tree
foreach mode $clock(modes) {
  set_mode $mode
  set forwarded [get_clocks -quiet $clock(block_clocks)]
  if {[llength $forwarded]} {
    delete_generated_clock $forwarded
  }
}
set_mode [lindex $clock(modes) 0]

# ==============================================================
# Register trees
# ==============================================================
estimate_parasitics -placement
stage_hook cts
clock_tree_synthesis -buf_list $clock(buffers) {*}[tree_options $clock(max_skew)] {*}$clock(options)

# The divider registers are clocked straight from the root mux, ahead of
# the clk_core tree
foreach divider $dividers {
  set divider_clock [$divider findITerm CLK]
  if {[$divider_clock getNet] ne $root_net} {
    move_pins [list $divider_clock] $root_net
  }
}

# A clock gate is a latch and an AND gate. The tree builder takes the
# latch for one more register and clocks it at the leaves, but it has to
# close when the AND's clock input rises, so it moves onto that net and
# beside the gate, and the buffers that placement put between them go.
set gate_buffers {}
foreach inst [$block getInsts] {
  if {![string match $clock(gate_latches) [$inst getName]]} { continue }
  set net [[$inst findITerm $clock(gate_latch_output)] getNet]
  set gate_clock {}
  set gate {}
  set between {}
  while {$net ne "NULL" && $gate_clock eq ""} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { continue }
      set load_inst [$load getInst]
      set inputs [signal_inputs $load_inst]
      if {[llength $inputs] == 1} {
        set next [output_net $load_inst]
        lappend between $load_inst
        continue
      }
      set gated 0
      foreach iterm [$load_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set gated 1
        }
      }
      foreach input $inputs {
        if {$gated && $input ne $load && [[$input getNet] getSigType] eq "CLOCK"} {
          set gate_clock [$input getNet]
          set gate $load_inst
        }
      }
    }
    set net $next
  }
  if {$gate_clock ne ""} {
    move_pins [list [$inst findITerm $clock(gate_latch_clock)]] $gate_clock
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    lappend gate_buffers {*}[lmap buffer $between {$buffer getName}]
  }
}
if {[llength $gate_buffers]} {
  remove_buffers [get_cells $gate_buffers]
}

# ==============================================================
# Forwarded management clock
# ==============================================================
# It leaves from a copy of the clk_mgmt leaf buffer nearest its pin, on
# that buffer's input, so it reaches the pin with the management
# registers and not from the mux
set ::clock_tree_built 1
set forward_box [[lindex [$forward_port getBPins] 0] getBBox]
set forward_x   [expr {([$forward_box xMin] + [$forward_box xMax]) / 2}]
set forward_y   [expr {([$forward_box yMin] + [$forward_box yMax]) / 2}]
set nearest {}
set nearest_distance Inf
foreach clock_pin [all_registers -clock $clock(divided) -clock_pins] {
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] findITerm [get_property $clock_pin lib_pin_name]]
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "" || $leaf eq $mgmt_mux} { continue }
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
set mgmt_net [$forward_port getNet]
$forward_port disconnect
$mgmt_net rename ${clock(divided)}_root
set forward_driver [odb::dbInst_create $block [$nearest getMaster] $clock(forwarded)_driver]
set leaf_input [lindex [signal_inputs $nearest] 0]
[$forward_driver findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
set forward_net [odb::dbNet_create $block $clock(forwarded)]
$forward_net setSigType CLOCK
[$forward_driver findITerm Y] connect $forward_net
$forward_port connect $forward_net
$forward_driver setLocation {*}[$nearest getLocation]
$forward_driver setPlacementStatus PLACED

move_pins $test_inputs $test_net
odb::dbNet_destroy $test_waiting

# The test clock port meets a buffer beside the root mux, as clk_core
# does, once the management mux's test inputs are back on its net: the
# buffer drives the root mux's and the management mux's test inputs alike,
# so both trees of shift mode start one buffer later. Until r34 the port
# met the root mux directly.
set test_port_net [[$block findBTerm $clock(test_source)] getNet]
if {$test_port_net eq "NULL" || $test_port_net ne $test_net} {
  error "cts: the port $clock(test_source) does not drive the management mux's test inputs"
}
set test_port_buffer [insert_buffer -buffer_cell $clock(port_buffer) -net [get_nets [$test_port_net getName]] \
                        -buffer_name clock_test_port_buffer -net_name clock_test_port \
                        -location [lmap value [$root_mux getLocation] {expr {$value / double($dbu)}}]]
set test_port_buffer [$block findInst [get_full_name $test_port_buffer]]

# ==============================================================
# Partition trunk
# ==============================================================
# Each level stands at the middle of the pins below it, on a column just
# west of the partitions, so every path from the root mux to a partition
# pin has the same buffers and the same wire.
set trunk_cells {}
set trunk_x Inf
foreach iterm $block_pins {
  set trunk_x [expr {min($trunk_x, [[$iterm getBBox] xMin] / double($dbu) - $clock(trunk_offset))}]
}

# One trunk cell at (x, y) um, driven from input_net; returns its output net
proc trunk_cell {master name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $name
  return $net
}

# Repeaters evenly spaced from (x0, y0) towards (x1, y1), so that no
# cell of the trunk drives more than clock(trunk_span) of wire on one
# branch. The routed trunk's delay grows with the square of an unbuffered
# segment's length, and the estimate that the tree is balanced to misses
# most of that (r12: 102.5 ps on one 93 um segment).
proc trunk_repeaters {input_net x0 y0 x1 y1 name {extra 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::clock(trunk_span))) - 1 + $extra}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {$step / double($count + 1)}]
    set net [trunk_cell $::clock(trunk_repeater) ${name}_$step \
               [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

proc trunk_level {pins input_net level index from_y} {
  set ys [lmap pin $pins {lindex $pin 1}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set master [lindex $::clock(trunk_buffers) [expr {min($level, [llength $::clock(trunk_buffers)] - 1)}]]
  set name clock_trunk_${level}_$index
  if {$from_y ne ""} {
    set input_net [trunk_repeaters $input_net $::trunk_x $from_y $::trunk_x $y clock_trunk_repeater_${level}_$index]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($::trunk_x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $name

  if {[llength $pins] <= $::clock(trunk_leaf_pins)} {
    move_pins [lmap pin $pins {lindex $pin 0}] $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  trunk_level [lrange $pins 0 [expr {$half - 1}]] $net [expr {$level + 1}] [expr {2 * $index}] $y
  trunk_level [lrange $pins $half end] $net [expr {$level + 1}] [expr {2 * $index + 1}] $y
}

set trunk_pins [lsort -real -index 1 [lmap iterm $block_pins {
  list $iterm [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
}]]
# The column's levels and repeaters first, from a net that the entry
# drives later
set trunk_middle [expr {([lindex $trunk_pins 0 1] + [lindex $trunk_pins end 1]) / 2.0}]
set column_net [odb::dbNet_create $block clock_trunk_column_net]
$column_net setSigType CLOCK
trunk_level $trunk_pins $column_net 0 0 ""

# The trunk leaves the root mux through a cell beside it, so that the mux
# drives no long wire, and reaches the column's middle through repeaters.
# It takes the mux's output ahead of the root buffer and the register
# tree's first buffer, which are the register tree's own delay. Where the
# trunk is built of inverters, the entry takes one repeater more if the
# column's inverters and its own would leave the clock inverted at the
# partition pins.
proc inverting {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}
set inversions 0
set net [[lindex $trunk_pins 0 0] getNet]
while {$net ne $column_net} {
  set driver [net_driver $net]
  incr inversions [inverting $driver]
  set net [[lindex [signal_inputs $driver] 0] getNet]
}
lassign [lmap value [$root_mux getLocation] {expr {$value / double($dbu)}}] root_x root_y
set entry_count [expr {int(ceil((abs($trunk_x - $root_x) + abs($trunk_middle - $root_y)) / $clock(trunk_span))) - 1}]
set entry_inversions [expr {[string match INV* $clock(trunk_entry_buffer)] + \
                            $entry_count * [string match INV* $clock(trunk_repeater)]}]
set extra [expr {($inversions + $entry_inversions) % 2}]
if {$extra && ![string match INV* $clock(trunk_repeater)]} {
  error "cts: the trunk leaves the partition pins inverted, and its repeaters do not invert"
}
set trunk_entry_net [trunk_cell $clock(trunk_entry_buffer) clock_trunk_entry $root_x $root_y [output_net $root_mux]]
set trunk_root [$block findInst clock_trunk_entry]
set trunk_entry_net [trunk_repeaters $trunk_entry_net $root_x $root_y $trunk_x $trunk_middle \
                       clock_trunk_repeater_entry $extra]
move_pins [lmap iterm [$column_net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}] $trunk_entry_net
odb::dbNet_destroy $column_net
odb::dbNet_destroy $block_waiting
net_layers

# Wide trunk wires: the trunk's long segments are most of its delay
if {[info exists clock(trunk_rule)]} {
  create_ndr -name clock_trunk -width $clock(trunk_rule) -spacing $clock(trunk_rule)
  foreach name $trunk_cells {
    assign_ndr -ndr clock_trunk -net ${name}_net
  }
}

# ==============================================================
# Leaf times
# ==============================================================
# Mean clock arrival, midway between early and late, at the slow corner
# of the functional mode: of a sample of the registers of a clock, or of
# the partition pins plus the partition's own insertion from its pin
set scene_first [lindex [scene_names] 0]

proc pin_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -scene $::scene_first -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival of $clock_name at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_leaves {clock_name} {
  set pins [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins]
  set values {}
  set index 0
  foreach pin $pins {
    if {[incr index] % $::clock(leaf_sample) && [llength $pins] > 100} { continue }
    set kept 1
    foreach pattern $::clock(offset_registers) {
      if {[string match $pattern [get_full_name $pin]]} { set kept 0 }
    }
    if {[get_property [$pin instance] is_macro]} { set kept 0 }
    if {$kept} { lappend values [pin_arrival $pin $clock_name] }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc block_leaves {} {
  set values [lmap pin [get_pins $::clock(block_clock_pins)] {pin_arrival $pin $::clock(source)}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] + [block_insertion $::scene_first $::clock(source)]}]
}

# Inserts one delay cell ahead of the pins of a group and returns its input,
# at the centre of their cells. At the first of them the tree's root
# would stand wherever that branch lies, and the other branches would
# pay the wire there and back.
proc delay_ahead {pins name} {
  set first [lindex $pins 0]
  set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::dbu}]
  # The first cell ahead of a group drives its whole load, the others one
  # delay cell each
  set master [expr {[llength $::delay_cells] && [string match clock_delay_* [[$first getInst] getName]] ? \
                    $::clock(delay_cell) : $::clock(delay_driver)}]
  set cell [insert_buffer -buffer_cell $master \
              -load_pins [get_pins [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]] \
              -buffer_name $name -net_name ${name}_net -location [list $x $y]]
  lappend ::delay_cells $cell
  set inst [$::block findInst [get_full_name $cell]]
  return [list [$inst findITerm A]]
}

# ==============================================================
# Delay ahead of the early tree
# ==============================================================
# The register tree's entry is every load of the root net but the
# dividers and the trunk
set delay_cells {}
set tree_entry {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] in $dividers || [$iterm getInst] eq $trunk_root} { continue }
  lappend tree_entry $iterm
}
set trunk_entry [list [$trunk_root findITerm A]]

# The partitions' leaves are aimed at as they will stand once routed:
# the trunk's routed wires come later than their estimate here, and the
# top's tree a little earlier (r19)
proc block_target {} {
  return [expr {[block_leaves] + $::clock(trunk_allowance)}]
}

set report [open $level_dir/reports/5_2_cts_delay.txt w]
estimate_parasitics -placement
set core [register_leaves $clock(source)]
set partition [block_target]
puts $report [format "clk_core leaves: top %.1f ps, partitions %.1f ps with %.1f ps for routing" \
                $core $partition $clock(trunk_allowance)]
set step $clock(delay_step)
set count 0
while {abs($core - $partition) > $step / 2} {
  if {[incr count] > $clock(delay_limit)} {
    error "cts: $clock(delay_limit) delay cells leave the top's leaves [format %.1f [expr {$core - $partition}]] ps from the partitions'"
  }
  set before [list $core $partition]
  if {$core < $partition} {
    set tree_entry [delay_ahead $tree_entry clock_delay_tree_$count]
  } else {
    set trunk_entry [delay_ahead $trunk_entry clock_delay_trunk_$count]
  }
  estimate_parasitics -placement
  set core [register_leaves $clock(source)]
  set partition [block_target]
  set step [expr {max(abs($core - [lindex $before 0]), abs($partition - [lindex $before 1]))}]
  puts $report [format "delay cell %d: clk_core leaves: top %.1f ps, partitions %.1f ps" $count $core $partition]
}

# The management tree waits behind its mux for the clk_core leaves
set mgmt_entry {}
foreach iterm [[output_net $mgmt_mux] getITerms] {
  if {![$iterm isOutputSignal]} { lappend mgmt_entry $iterm }
}
set mgmt [register_leaves $clock(divided)]
puts $report [format "clk_mgmt leaves: %.1f ps" $mgmt]
set step $clock(delay_step)
set count 0
while {$core - $mgmt > $step / 2} {
  if {[incr count] > $clock(delay_limit)} {
    error "cts: $clock(delay_limit) delay cells leave clk_mgmt [format %.1f [expr {$core - $mgmt}]] ps early"
  }
  set before $mgmt
  set mgmt_entry [delay_ahead $mgmt_entry clock_delay_mgmt_$count]
  estimate_parasitics -placement
  set mgmt [register_leaves $clock(divided)]
  set step [expr {$mgmt - $before}]
  puts $report [format "delay cell %d: clk_mgmt leaves: %.1f ps" $count $mgmt]
}

# ==============================================================
# SRAM clock pins on the register tree
# ==============================================================
# Each takes a copy of the leaf buffer nearest it whose path from the
# root mux holds no clock gate, on that leaf's input and beside the pin,
# so that it stands at the leaves' level. Hung on the leaf nets
# themselves, the SRAM pins lengthened and loaded them, and the
# registers there saw 89 ps of clock slew at SS (69.7 ps at TT, against
# 60 at typical) in r24.
proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
    if {$net eq $::root_net} { return 1 }
    set inst [net_driver $net]
    if {$inst eq ""} { return 0 }
  }
  return 0
}

set leaves {}
foreach pin [all_registers -rise_clock [get_clocks $clock(source)] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} { continue }
  set leaf [net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$leaf eq "" || [$leaf getName] in $trunk_cells} { continue }
  if {$leaf ne "" && ![dict exists $leaves $leaf]} {
    dict set leaves $leaf [ungated $leaf]
  }
}
set sram_leaves {}
set sram_master [$db findMaster $clock(sram_leaf_buffer)]
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set best {}
  set best_distance Inf
  dict for {leaf open} $leaves {
    if {!$open} { continue }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "cts: the register tree has no ungated leaf for [[$iterm getInst] getName]"
  }
  set index [llength $sram_leaves]
  set copy [odb::dbInst_create $block $sram_master clock_sram_leaf_$index]
  set leaf_input [lindex [signal_inputs $best] 0]
  [$copy findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
  set copy_net [odb::dbNet_create $block clock_sram_$index]
  $copy_net setSigType CLOCK
  foreach copy_iterm [$copy getITerms] {
    if {[$copy_iterm isOutputSignal]} { $copy_iterm connect $copy_net }
  }
  move_pins [list $iterm] $copy_net
  $copy setLocation [expr {[$box xMin] - round($clock(sram_leaf_reach) * $dbu)}] [$box yMin]
  $copy setPlacementStatus PLACED
  lappend sram_leaves [$copy getName]
}
odb::dbNet_destroy $sram_waiting
puts $report "SRAM clock pins on leaf copies: [llength $sram_leaves]"
close $report

# Repair leaves the hand-built clock path as it is
set_dont_touch [get_cells [concat [lmap inst [concat $path_cells $port_buffer $test_port_buffer $root_buffer $forward_driver] {$inst getName}] \
                             $trunk_cells $sram_leaves]]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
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
report_scenes 5_2_cts_tree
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
