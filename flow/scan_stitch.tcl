# ==============================================================
# scan_stitch.tcl  scan chains ordered by placed location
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
foreach domain $scan(domains) {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $scan(input_pin)] eq "NULL"} { continue }
  set name [$inst getName]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
  set clocks [lsort -unique [lmap domain_clock [get_property $clock_pin clocks] {get_name $domain_clock}]]
  if {[llength $clocks] != 1 || $clocks ni $scan(domains)} {
    error "scan: $name is clocked by {$clocks}, not by one of $scan(domains)"
  }
  set box [$inst getBBox]
  lappend members($clocks) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ==============================================================
# Balanced share of each domain per chain
# ==============================================================
# Every chain runs through the domains in the configured order. Each
# domain is cut by height into one band per chain, the southern band to
# chain 0, and the band sizes make the chains differ by one flop at most.
set chain_count [llength $scan(inputs)]
set total 0
foreach domain $scan(domains) {
  incr total [llength $members($domain)]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

set remaining [llength $scan(domains)]
foreach domain $scan(domains) {
  set flops [lsort -real -index 2 $members($domain)]
  set start 0
  incr remaining -1
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set left_in_domain [expr {[llength $flops] - $start}]
    set chains_left [expr {$chain_count - $chain}]
    set count [expr {($left_in_domain + $chains_left - 1) / $chains_left}]
    if {$remaining == 0 || $count > $room($chain)} {
      set count [expr {min($room($chain), $left_in_domain)}]
    }
    set band($chain,$domain) [lrange $flops $start [expr {$start + $count - 1}]]
    incr room($chain) -$count
    incr start $count
  }
}

# ==============================================================
# Order inside a band
# ==============================================================
# Vertical strips walked in a serpentine. Of the four ways to walk them
# (west or east first, first strip up or down) the one whose first flop
# lies nearest the point where the chain stands is taken.
proc serpentine {flops from_x from_y} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops {lindex $flop 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set strip_count [expr {max(1, int(ceil(($east - $west) / $::scan(strip_width))))}]

  set best {}
  set best_distance Inf
  foreach westward {0 1} {
    foreach first_up {0 1} {
      set keyed {}
      foreach flop $flops {
        set strip [expr {min($strip_count - 1, int(([lindex $flop 1] - $west) / $::scan(strip_width)))}]
        set rank [expr {$westward ? $strip_count - 1 - $strip : $strip}]
        set upward [expr {($rank % 2 == 0) == $first_up}]
        set height [expr {$upward ? [lindex $flop 2] : -[lindex $flop 2]}]
        lappend keyed [list $rank $height $flop]
      }
      set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
      set first [lindex $ordered 0]
      set distance [expr {abs([lindex $first 1] - $from_x) + abs([lindex $first 2] - $from_y)}]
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

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc drive_scan_input {inst net} {
  set iterm [$inst findITerm $::scan(input_pin)]
  $iterm disconnect
  $iterm connect $net
}

# The scan output port keeps the buffer that synthesis put before it,
# whose input moves from the tie cell to the last flop.
proc drive_scan_output {port_name net} {
  set port_net [port_net $port_name]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
    error "scan: $port_name is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net

  # Tie cell left without loads
  if {$old_net ne "NULL"} {
    set loads 0
    set tie {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      if {$tie ne ""} { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $old_net
    }
  }
}

# ==============================================================
# Stitch
# ==============================================================
set clock_root_net [[$block findBTerm $scan(lockup_clock)] getNet]
set lockup_master [$db findMaster $scan(lockup_cell)]
set order_file [open $level_dir/scan_chains.tsv w]
puts $order_file "# generated by flow/scan_stitch.tcl from the placed partition"
puts $order_file [join {chain position instance clock scan_in scan_out inverts} "\t"]

set report [open $level_dir/reports/5_1_stitch.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port  [lindex $scan(inputs) $chain]
  set output_port [lindex $scan(outputs) $chain]
  set net [port_net $input_port]
  set previous_inst {}
  set previous_domain {}
  set position 0
  set length 0
  set lockups 0

  # Start at the scan input pin
  set pin_box [[lindex [[$block findBTerm $input_port] getBPins] 0] getBBox]
  set here_x [expr {[$pin_box xMin] / double($dbu)}]
  set here_y [expr {[$pin_box yMin] / double($dbu)}]

  foreach domain $scan(domains) {
    set ordered [serpentine $band($chain,$domain) $here_x $here_y]
    foreach flop $ordered {
      lassign $flop inst x y

      # Lockup latch at a change of clock, clocked by the launching domain
      # so that its output moves only in the low half of the shift cycle
      if {$previous_domain ne "" && $previous_domain ne $domain} {
        set lockup_name "scan_lockup_${chain}_$lockups"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        $lockup setLocation [expr {round($here_x * $dbu)}] [expr {round($here_y * $dbu)}]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm $scan(lockup_data_pin)] connect $net
        [$lockup findITerm $scan(lockup_enable_pin)] connect $clock_root_net
        set net [output_net $lockup $scan(lockup_output_pin)]
        puts $order_file [join [list $chain $position $lockup_name $previous_domain \
                                  $scan(lockup_data_pin) $scan(lockup_output_pin) 0] "\t"]
        incr position
        incr lockups
      }

      drive_scan_input $inst $net
      set net [output_net $inst $scan(output_pin)]
      puts $order_file [join [list $chain $position [$inst getName] $domain \
                                $scan(input_pin) $scan(output_pin) 1] "\t"]
      incr position
      incr length
      set previous_inst $inst
      set previous_domain $domain
      set here_x $x
      set here_y $y
    }
  }

  # No chain may end on the first stage of a synchronizer
  foreach pattern $scan(never_last) {
    if {[string match $pattern [$previous_inst getName]]} {
      error "scan: chain $chain would end on [$previous_inst getName]"
    }
  }
  drive_scan_output $output_port $net
  puts $report [format "chain %d: %s to %s, %d flops, %d lockup latches" \
    $chain $input_port $output_port $length $lockups]
}
close $order_file

# ==============================================================
# Port buffers
# ==============================================================
# A buffer stands between every switching port and the logic. Ports held
# by case analysis are left out by the repair, so they get theirs here.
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
