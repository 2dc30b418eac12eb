# ==============================================================
# top_stitch.tcl  top scan chains joined to the partitions' chains
# ==============================================================

source flow/common.tcl

load_stage 5_dplace $place(corners)
set_dont_use $place(dont_use)
set_routing_layers -signal $place(routing_layers) -clock $place(clock_layers)
set_wire_rc -clock -layer $place(clock_wire_layer)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================
# Scan flops by clock domain
# ==============================================================
# A scan flop is a cell with a scan input. Its domain is the one clock
# that reaches its clock pin in functional mode.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm $scan(input_pin)] eq "NULL"} { continue }
  set name [$inst getName]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  set clocks [lsort -unique [lmap domain_clock [get_property $clock_pin clocks] {get_name $domain_clock}]]
  if {[llength $clocks] != 1 || $clocks ni $scan(domains)} {
    error "scan: $name is clocked by {$clocks}, not by one of $scan(domains)"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clocks]
}

# The lockup latch of a domain hangs on the net that clocks most of its
# flops, which is the root of its tree before the tree is built
foreach domain $scan(domains) {
  set counts {}
  foreach flop $flops {
    if {[lindex $flop 3] ne $domain} { continue }
    dict incr counts [[[lindex $flop 0] findITerm $scan(clock_pin)] getNet]
  }
  set root_net($domain) [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# ==============================================================
# Segments by height
# ==============================================================
# The top's flops are cut by height into one band per chain, the
# southern band to chain 0, and the bands differ by one flop at most.
set chain_count [llength $scan(inputs)]
set flops [lsort -real -index 2 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {[llength $flops] / $chain_count + ($chain < [llength $flops] % $chain_count)}]
  set segment($chain) [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count
}

# ==============================================================
# Order inside a segment
# ==============================================================
# Horizontal strips walked in a serpentine. Of the four ways to walk
# them (south or north first, first strip east or west) the one that
# starts nearest the point where the chain stands and ends nearest the
# point that it goes to is taken.
proc serpentine {flops from to} {
  if {![llength $flops]} { return {} }
  set ys [lmap flop $flops {lindex $flop 2}]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  set strip_count [expr {max(1, int(ceil(($north - $south) / $::scan(strip_height))))}]

  set best {}
  set best_distance Inf
  foreach northward {0 1} {
    foreach first_east {0 1} {
      set keyed {}
      foreach flop $flops {
        set strip [expr {min($strip_count - 1, int(([lindex $flop 2] - $south) / $::scan(strip_height)))}]
        set rank [expr {$northward ? $strip_count - 1 - $strip : $strip}]
        set eastward [expr {($rank % 2 == 0) == $first_east}]
        set along [expr {$eastward ? [lindex $flop 1] : -[lindex $flop 1]}]
        lappend keyed [list $rank $along $flop]
      }
      set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
      set first [lindex $ordered 0]
      set last  [lindex $ordered end]
      set distance [expr {abs([lindex $first 1] - [lindex $from 0]) + abs([lindex $first 2] - [lindex $from 1]) +
                          abs([lindex $last 1] - [lindex $to 0]) + abs([lindex $last 2] - [lindex $to 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $ordered
      }
    }
  }
  return $best
}

# ==============================================================
# Nets of the chain
# ==============================================================
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  return $bterm
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Buffers and inverters left without loads once a pin moves to the chain,
# back to the port or driver that fed them
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} { return }
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    if {[llength $inputs] != 1} { return }
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc move_to_net {iterm net} {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old_net ne "NULL"} { remove_unloaded $old_net }
}

# The pin or port that drives a net through buffers and inverters alone
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inputs [lmap input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set input } else { continue }
    }]
    set repeater 0
    foreach pattern $::scan(repeaters) {
      if {[string match $pattern [[[$driver getInst] getMaster] getName]]} { set repeater 1 }
    }
    if {!$repeater || [llength $inputs] != 1} { return $driver }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Nearest place on a row west of a partition pin, since no row runs up
# to the partition column
proc row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y * $::dbu < [$box yMin] || $y * $::dbu >= [$box yMax] || [$box xMax] > $x * $::dbu} { continue }
    if {$best eq "" || [$box xMax] > [lindex $best 0]} {
      set best [list [$box xMax] [$box yMin]]
    }
  }
  if {$best eq ""} {
    error "scan: no row west of ($x, $y)"
  }
  set width [[[ord::get_db] findMaster $::scan(lockup_cell)] getWidth]
  return [list [expr {([lindex $best 0] - $width) / double($::dbu)}] [expr {[lindex $best 1] / double($::dbu)}]]
}

# Lockup latch on a domain's root net. Clocked by the launching domain, a
# latch open while the clock is low moves its output only in the low half
# of the shift cycle.
proc lockup_latch {name net domain x y {master ""}} {
  if {$master eq ""} {
    set master $::scan(lockup_cell)
  }
  set lockup [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $lockup setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $lockup setPlacementStatus PLACED
  [$lockup findITerm $::scan(lockup_data_pin)] connect $net
  [$lockup findITerm $::scan(lockup_enable_pin)] connect $::root_net($domain)
  return [output_net $lockup $::scan(lockup_output_pin)]
}

# ==============================================================
# Partition chains
# ==============================================================
# Chain k of the top starts with chain k % 2 of partition k / 2, in the
# order of the partition's own chain file
set block_rows {}
set input [open $::env(BLOCK_CHAINS)]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [string match "chain\t*" $line]} { continue }
  lassign [split $line "\t"] chain position instance row_clock scan_in scan_out inverts
  dict lappend block_rows $chain [list $instance $row_clock $scan_in $scan_out $inverts]
}
close $input
if {[dict size $block_rows] != $scan(block_chains)} {
  error "scan: the partition's chain file holds [dict size $block_rows] chains, not $scan(block_chains)"
}

# ==============================================================
# Stitch
# ==============================================================
set order_file [open $level_dir/scan_chains.tsv w]
puts $order_file "# generated by flow/top_stitch.tcl from the placed top and the partition's chain file"
puts $order_file [join {chain position instance clock scan_in scan_out inverts} "\t"]

set report [open $level_dir/reports/5_1_stitch.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port  [lindex $scan(inputs) $chain]
  set output_port [lindex $scan(outputs) $chain]
  set partition   [format $scan(block_name) [expr {$chain / $scan(block_chains)}]]
  set block_chain [expr {$chain % $scan(block_chains)}]
  set partition_inst [$block findInst $partition]
  if {$partition_inst eq "NULL"} {
    error "scan: the design has no partition $partition"
  }
  set block_input [$partition_inst findITerm "$scan(block_input_pin)\[$block_chain\]"]
  set block_output [$partition_inst findITerm "$scan(block_output_pin)\[$block_chain\]"]

  # The partition's chain comes first, on the scan input port that the
  # netlist already brings to it
  if {[source_of [$block_input getNet]] ne [port $input_port]} {
    error "scan: $partition [[$block_input getMTerm] getName] is not fed by $input_port"
  }
  set position 0
  set block_length 0
  foreach row [dict get $block_rows $block_chain] {
    lassign $row instance row_clock scan_in scan_out inverts
    puts $order_file [join [list $chain $position "$partition/$instance" $row_clock $scan_in $scan_out $inverts] "\t"]
    incr position
    incr block_length
  }

  # The scan output port leaves the partition's pin for the end of the
  # top segment
  set output_bterm [port $output_port]
  set output_net [$output_bterm getNet]
  if {$output_net eq "NULL" || [source_of $output_net] ne $block_output} {
    error "scan: $output_port is not fed by $partition [[$block_output getMTerm] getName]"
  }
  $output_bterm disconnect
  remove_unloaded $output_net
  set net [$block_output getNet]

  # Lockup latch on the row end beside the partition's scan output. In
  # shift the partition's last flops, on its clk_ch tree past the divider,
  # launch up to 130 ps before the top's leaves (r21), so the latch is on
  # the top's clock and open while it is high: it holds the old bit over
  # the top's edge and passes the new one after it. The top segment
  # starts there.
  set lockups 0
  set here [row_point {*}[pin_centre $block_output]]
  set lockup_name "scan_lockup_${chain}_$lockups"
  set net [lockup_latch $lockup_name $net $scan(block_domain) {*}$here $scan(exit_lockup_cell)]
  puts $order_file [join [list $chain $position $lockup_name $scan(block_domain) \
                            $scan(lockup_data_pin) $scan(lockup_output_pin) 0] "\t"]
  incr position
  incr lockups

  set pin_box [[lindex [$output_bterm getBPins] 0] getBBox]
  set goal [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
  set length 0
  set previous_inst {}
  set previous_domain {}
  foreach domain $scan(domains) {
    set members [lmap flop $segment($chain) {
      if {[lindex $flop 3] eq $domain} { set flop } else { continue }
    }]
    foreach flop [serpentine $members $here $goal] {
      lassign $flop inst x y

      if {$previous_domain ne "" && $previous_domain ne $domain} {
        set lockup_name "scan_lockup_${chain}_$lockups"
        set net [lockup_latch $lockup_name $net $previous_domain {*}$here]
        puts $order_file [join [list $chain $position $lockup_name $previous_domain \
                                  $scan(lockup_data_pin) $scan(lockup_output_pin) 0] "\t"]
        incr position
        incr lockups
      }

      move_to_net [$inst findITerm $scan(input_pin)] $net
      set net [output_net $inst $scan(output_pin)]
      puts $order_file [join [list $chain $position [$inst getName] $domain \
                                $scan(input_pin) $scan(output_pin) 1] "\t"]
      incr position
      incr length
      set previous_inst $inst
      set previous_domain $domain
      set here [list $x $y]
    }
  }
  if {$previous_inst eq ""} {
    error "scan: chain $chain has no top flops"
  }

  # No chain may end on the first stage of a synchronizer
  foreach pattern $scan(never_last) {
    if {[string match $pattern [$previous_inst getName]]} {
      error "scan: chain $chain would end on [$previous_inst getName]"
    }
  }
  $output_bterm connect $net

  puts $report [format "chain %d: %s to %s, %s %s to %s, %d elements, then %d lockup latches, %d top flops" \
    $chain $input_port $output_port $partition [[$block_input getMTerm] getName] \
    [[$block_output getMTerm] getName] $block_length $lockups $length]
}
close $order_file

# ==============================================================
# Port buffers
# ==============================================================
# A buffer stands between every switching port and the logic. Ports held
# by case analysis are left out by the repair, so they get theirs here.
# The controller ports' buffers stand in the east strip, between the die
# edge and the partitions' pins, whose rows placement left empty.
set before_ports [dict create]
foreach inst [$block getInsts] { dict set before_ports [$inst getName] 1 }
buffer_ports -inputs -outputs
set port_buffering {}
foreach inst [$block getInsts] {
  if {![dict exists $before_ports [$inst getName]]} { lappend port_buffering [$inst getName] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $scan(clock_ports)} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match $scan(port_buffer_pattern) [$master getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -buffer_cell $scan(port_buffer) -net [get_nets [$net getName]] \
      -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
  }
}
# Later repairs keep them, and a bare port left by this step stops it
if {[llength [bare_ports]]} {
  error "scan: ports without a buffer: [bare_ports]"
}
puts $report "port buffers kept: [keep_port_buffers $port_buffering]"

# ==============================================================
# Scan enable tree
# ==============================================================
# In functional mode the enable is held by case analysis, so repair
# leaves its net alone unless told to buffer such ports.
estimate_parasitics -placement
repair_design_case_ports

set enable_net [[$block findBTerm $scan(enable)] getNet]
proc enable_tree {net depth} {
  set sinks 0
  set levels $depth
  set widest 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr fanout
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    set repeater 0
    foreach pattern $::scan(repeaters) {
      if {[string match $pattern [[$inst getMaster] getName]]} { set repeater 1 }
    }
    if {!$repeater || $output eq "NULL" || [$output getNet] eq "NULL"} {
      incr sinks
      continue
    }
    lassign [enable_tree [$output getNet] [expr {$depth + 1}]] below deepest below_widest
    incr sinks $below
    set levels [expr {max($levels, $deepest)}]
    set widest [expr {max($widest, $below_widest)}]
  }
  return [list $sinks $levels [expr {max($widest, $fanout)}]]
}
lassign [enable_tree $enable_net 0] enable_sinks enable_levels enable_fanout
puts $report [format "scan enable: %d sinks, %d buffer levels, largest fanout %d" \
  $enable_sinks $enable_levels $enable_fanout]
close $report

# ==============================================================
# Legal places for the latches and buffers
# ==============================================================
detailed_placement
check_placement -verbose
global_connect
check_supplies 5_1_stitch

estimate_parasitics -placement
check_endpoints 5_1_stitch

stage_hook stitch
save_stitched_stage 5_1_stitch
