# ==============================================================
# mrt_top.func.sdc  top level, functional mode
# ==============================================================

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ==============================================================
# Mode
# ==============================================================
# Functional mode: the root mux passes clk_core, the management mux the
# divided clock
set_case_analysis 0 [get_ports scan_mode]

# Shift paths through the scan flops do not exist in this mode
set_case_analysis 0 [get_ports scan_en]

# clk_scan reaches, through its port buffer, only the test inputs of the
# root mux and the management mux, which scan_mode turns away from it,
# and the test controller holds it low in this mode
set_case_analysis 0 [get_ports clk_scan]

# ==============================================================
# clk_core
# ==============================================================
set core_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ==============================================================
# clk_mgmt and clk_mgmt_fwd
# ==============================================================
# The divided clock is defined on the output of the management clock
# mux, the first gate after the divider registers, because the tree
# builder stops on a generated clock at a register output. The mux
# drives the net clk_mgmt where the netlist keeps that name; else it is
# found from the divider registers forward, past inverters and buffers
# and away from the divider's own feedback.
proc divided_clock_root {net_name registers} {
  set named [get_nets -quiet $net_name]
  if {[llength $named]} {
    return [get_pins -of_objects $named -filter "direction == output"]
  }
  set dividers [get_cells $registers]
  set feedback [lmap cell $dividers {get_full_name $cell}]
  set fanin [get_pins -of_objects $dividers -filter "direction == input"]
  for {set level 0} {$level < 3} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $fanin] -filter "direction == output"]
    set fanin {}
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      lappend feedback [get_full_name $cell]
      set fanin [concat $fanin [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set pins [get_pins -of_objects $dividers -filter "direction == output"]
  while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] in $feedback} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
        return $output
      }
      lappend next $output
    }
    set pins $next
  }
  error "$net_name: no clock mux found after the divider"
}
set mgmt_root [divided_clock_root clk_mgmt *u_mgmt_divider.divider_state*]
create_generated_clock -name clk_mgmt -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 4 $mgmt_root
set_clock_uncertainty -setup 100 [get_clocks clk_mgmt]
set_clock_uncertainty -hold  8   [get_clocks clk_mgmt]

# Forwarded to the management controller with its port
create_generated_clock -name clk_mgmt_fwd -source $mgmt_root -master_clock clk_mgmt \
  -divide_by 1 [get_ports mgmt_clk]
set_clock_uncertainty -setup 100 [get_clocks clk_mgmt_fwd]
set_clock_uncertainty -hold  8   [get_clocks clk_mgmt_fwd]

# ==============================================================
# clk_ch0 to clk_ch7
# ==============================================================
# Each partition divides clk_core by 2 and forwards its clk_ch on mcN_clk,
# through the partition's timing view
#
# Flat, with the partition's netlist in place, clk_chN is defined as the
# partition's own constraints define clk_ch: on the clock mux after the
# divider register, with the divider's clock pin as source (from the
# clock port its latency would run through the mux's consensus term,
# 85 ps early at SS, r15). Its controller ports are then timed against
# it at mcN_clk, as the partition times them, so that the common clock
# path of the launching register and the forwarded clock is credited
# once: with a second clock defined on the port, flat hold at FF read
# -11.8 ps at mc6_req_addr[21] with no common-path credit (r22).
# Through the view, clk_chN is defined on the port and counts from the
# clock port.
proc divided_mux_output {dividers} {
  set feedback [lmap cell $dividers {get_full_name $cell}]
  set fanin [get_pins -of_objects $dividers -filter "direction == input"]
  for {set level 0} {$level < 3} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $fanin] -filter "direction == output"]
    set fanin {}
    foreach driver $drivers {
      set cell [get_cells -quiet -of_objects $driver]
      if {![llength $cell]} { continue }
      lappend feedback [get_full_name $cell]
      set fanin [concat $fanin [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set pins [get_pins -of_objects $dividers -filter "direction == output"]
  while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] in $feedback} { continue }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
        return $output
      }
      lappend next $output
    }
    set pins $next
  }
  error "[get_full_name [lindex $dividers 0]]: no clock mux found after the divider"
}

set ch_clocks {}
set ch_flat {}
foreach port [lsort [get_ports mc*_clk]] {
  set name [get_name $port]
  set index [string range $name 2 end-4]
  set dividers [get_cells -quiet u_chan_$index/*divider_state*]
  if {[llength $dividers]} {
    set source [get_pins -of_objects $dividers -filter "is_clock == 1"]
    create_generated_clock -name clk_ch$index -source $source -master_clock clk_core \
      -divide_by 2 [divided_mux_output $dividers]
    dict set ch_flat clk_ch$index $port
  } else {
    create_generated_clock -name clk_ch$index -source [get_ports clk_core] -master_clock clk_core \
      -divide_by 2 $port
  }
  set_clock_uncertainty -setup 50 [get_clocks clk_ch$index]
  set_clock_uncertainty -hold  8  [get_clocks clk_ch$index]
  lappend ch_clocks clk_ch$index
}

# Crossings between the synchronous clocks take the larger setup margin
foreach ch_clock $ch_clocks {
  set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks $ch_clock]
  set_clock_uncertainty -setup 50 -from [get_clocks $ch_clock] -to [get_clocks clk_core]
}
set_clock_uncertainty -setup 100 -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
set_clock_uncertainty -setup 100 -from [get_clocks clk_mgmt] -to [get_clocks clk_core]

# ==============================================================
# Derates
# ==============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ==============================================================
# Port electrical environment
# ==============================================================
# Drivers are left out of the session that writes the timing views
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ==============================================================
# West interface, link port, clk_core
# ==============================================================
set link_budget 400
set link_inputs  [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set at_core [at_mean_arrival clk_core]
set_input_delay  {*}$at_core -max $link_budget $link_inputs
set_input_delay  {*}$at_core -min 0            $link_inputs
set_output_delay {*}$at_core -max $link_budget $link_outputs
set_output_delay {*}$at_core -min 0            $link_outputs

# ==============================================================
# East interface, controllers, clk_chN at mcN_clk
# ==============================================================
set controller_budget 900
foreach ch_clock $ch_clocks {
  set prefix mc[string range $ch_clock 6 end]_
  set inputs  [get_ports -filter "direction == input" ${prefix}*]
  set outputs [get_ports -filter "direction == output" [list ${prefix}req_* ${prefix}rsp_*]]
  set at_port [list -clock $ch_clock]
  if {[dict exists $ch_flat $ch_clock]} {
    lappend at_port -reference_pin [dict get $ch_flat $ch_clock]
  }
  set_input_delay  {*}$at_port -max $controller_budget $inputs
  set_input_delay  {*}$at_port -min 0                  $inputs
  set_output_delay {*}$at_port -max $controller_budget $outputs
  set_output_delay {*}$at_port -min 0                  $outputs
}

# The partition's timing view refers its controller port to its clk_core
# pin, as it carries no generated clock. Its registers there launch and
# capture only on clk_ch edges, every second clk_core edge, so paths
# through those pins get the whole clk_ch cycle, as inside the partition.
# The flow's port clock check proves on each placed partition that every
# register at that port is on clk_ch alone.
# Every path through these pins starts or ends at the view's clk_core
# pin, so the exceptions name the pins and no clock. The timer seeds each
# arrival of a clock with the exceptions that start from it, and with
# -from clk_core every timing job of this mode took about five times as
# long (run r27). Flat, the port registers are on clk_chN and take its
# cycle with no exception.
foreach ch_clock $ch_clocks {
  if {[dict exists $ch_flat $ch_clock]} { continue }
  set partition [get_cells u_chan_[string range $ch_clock 6 end]]
  set port_inputs  [get_pins -of_objects $partition -filter "direction == input && name =~ mc_*"]
  set port_outputs [get_pins -of_objects $partition -filter "direction == output && (name =~ mc_req_* || name =~ mc_rsp_*)"]
  set_multicycle_path -setup 2 -start -through $port_outputs -to [get_clocks $ch_clock]
  set_multicycle_path -hold  1 -start -through $port_outputs -to [get_clocks $ch_clock]
  set_multicycle_path -setup 2 -end   -to $port_inputs
  set_multicycle_path -hold  1 -end   -to $port_inputs
}

# ==============================================================
# North interface, management, clk_mgmt_fwd at mgmt_clk
# ==============================================================
set management_budget 2000
set management_inputs  [get_ports -filter "direction == input" mgmt_err_*]
set management_outputs [get_ports -filter "direction == output" mgmt_err_*]
set_input_delay  -clock clk_mgmt_fwd -max $management_budget $management_inputs
set_input_delay  -clock clk_mgmt_fwd -min 0                  $management_inputs
set_output_delay -clock clk_mgmt_fwd -max $management_budget $management_outputs
set_output_delay -clock clk_mgmt_fwd -min 0                  $management_outputs

# ==============================================================
# Resets, asynchronous
# ==============================================================
# Core and management resets enter reset synchronizers here, and each
# channel reset goes straight to its partition's synchronizer, so only a
# bound to the first stage, or to the partition's pin, is kept.
set core_resets [get_ports {rst_core_n rst_mgmt_n}]
set_max_delay $core_period -ignore_clock_latency -from $core_resets
set_false_path -hold -from $core_resets

set channel_resets [get_ports rst_ch_n*]
set channel_reset_pins [get_pins -of_objects [get_cells -filter "ref_name == mrt_chan"] -filter "name == rst_ch_n"]
# Each channel reset is synchronized inside its partition. From the north
# edge to channel 0 at the south it crosses the die, so it is bounded by
# two core cycles.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $channel_resets -to $channel_reset_pins
set_false_path -hold -from $channel_resets

# ==============================================================
# Test interface, clk_core
# ==============================================================
# Chain ends are ordinary clk_core paths here, with scan_en held at 0
set test_budget 400
set test_inputs  [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$at_core -max $test_budget $test_inputs
set_input_delay  {*}$at_core -min 0            $test_inputs
set_output_delay {*}$at_core -max $test_budget $test_outputs
set_output_delay {*}$at_core -min 0            $test_outputs

# The scan ports are used only in shift. Here each scan input runs to a
# partition's chain, which no register reads while scan_en is 0 (the
# partition's equivalence proof against its RTL, which leaves scan_in
# open), and each scan output follows the last flop of a top segment.
# Between the north edge and the southern partitions they cross the
# die, about 700 um, so these paths get two core cycles; the hold check
# stays at the launching edge.
set_multicycle_path -setup 2 -end -from $test_inputs
set_multicycle_path -hold  1 -end -from $test_inputs
set_multicycle_path -setup 2 -end -to $test_outputs
set_multicycle_path -hold  1 -end -to $test_outputs
