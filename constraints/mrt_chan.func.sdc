# ==============================================================
# mrt_chan.func.sdc  channel partition, functional mode
# ==============================================================

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ==============================================================
# Mode
# ==============================================================
# Functional mode: clk_ch comes from the divider, not from the test clock
set_case_analysis 0 [get_ports scan_mode]

# Shift paths through the scan flops do not exist in this mode
set_case_analysis 0 [get_ports scan_en]

# ==============================================================
# clk_core
# ==============================================================
set core_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ==============================================================
# clk_ch
# ==============================================================
# The divided clock is defined on the output of the clock mux, the first
# gate after the divider register, because the tree builder stops on a
# generated clock at a register output. The mux drives the net clk_ch
# where the netlist keeps that name; else it is found from the divider
# register forward, past inverters and buffers and away from the
# divider's own feedback.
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
set ch_root [divided_clock_root clk_ch *divider_state*]

# The mapped mux keeps a consensus term in which clk_core reaches the
# output in this mode too, although the output follows the divider alone.
# The divided clock takes the divider's clock pin as its source, so its
# latency runs through the divider register only.
set ch_source [get_pins -of_objects [get_cells *divider_state*] -filter "is_clock == 1"]
create_generated_clock -name clk_ch -source $ch_source -master_clock clk_core \
  -divide_by 2 $ch_root
set_clock_uncertainty -setup 50 [get_clocks clk_ch]
set_clock_uncertainty -hold  8  [get_clocks clk_ch]

# Crossings between the two synchronous clocks take the larger setup margin
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_clock_uncertainty -setup 50 -from [get_clocks clk_ch] -to [get_clocks clk_core]
set_clock_uncertainty -hold  8  -from [get_clocks clk_core] -to [get_clocks clk_ch]
set_clock_uncertainty -hold  8  -from [get_clocks clk_ch] -to [get_clocks clk_core]

# ==============================================================
# Derates
# ==============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================
# Port electrical environment
# ==============================================================
# Drivers are left out of the session that writes the timing views
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# ==============================================================
# West interface, clk_core
# ==============================================================
# The top's dispatch, write-data and collection paths cross up to 330 um
# of spine between a top register and this edge. Of the 1000 ps cycle the
# top keeps 700 ps (clock to output, spine repeaters, the 2:1 collection
# stage) and the partition 300 ps (its input or output register and the
# buffers to the pin), both from the mean clock arrival.
set west_external 700
set west_inputs  [get_ports -filter "direction == input" {dsp_* wd_* rd_* cpl_* err_* div_run rst_core_sync_n}]
set west_outputs [get_ports -filter "direction == output" {dsp_* wd_* rd_* cpl_* err_*}]
set at_core [at_mean_arrival clk_core]

# Hold budgets at FF, from the offsets of the top's port registers'
# clock leaves against the partition's mean leaf, each leaf taken midway
# between its early and late arrival, on the sign-off extraction
# (specification, section 6). Each budget is the worst offset that the
# top's tree supports in either mode, less 5 ps for the offsets' movement
# from one build of the top to the next, rounded down to 5 ps.
set west_hold_in  -25
set west_hold_out -20
set_input_delay  {*}$at_core -max $west_external $west_inputs
set_input_delay  {*}$at_core -min $west_hold_in  $west_inputs
set_output_delay {*}$at_core -max $west_external $west_outputs
set_output_delay {*}$at_core -min $west_hold_out $west_outputs

# Channel reset, asynchronous: the partition synchronizes its assertion
# and release on clk_core, so only a bound to the first stage is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]

# ==============================================================
# East interface, clk_ch forwarded on mc_clk
# ==============================================================
# The controller times its port against mc_clk at the pin, 900 ps of
# the 2000 ps clk_ch cycle on each side, as at the top's east edge,
# which this edge abuts.
set east_external 900
set east_inputs  [get_ports -filter "direction == input" mc_*]
set east_outputs [get_ports -filter "direction == output" {mc_req_* mc_rsp_*}]
set at_pin [list -clock clk_ch -reference_pin [get_ports mc_clk]]
set_input_delay  {*}$at_pin -max $east_external $east_inputs
set_input_delay  {*}$at_pin -min 0              $east_inputs
set_output_delay {*}$at_pin -max $east_external $east_outputs
set_output_delay {*}$at_pin -min 0              $east_outputs

# ==============================================================
# Test interface, clk_core
# ==============================================================
# Chain ends are ordinary clk_core paths here, with scan_en held at 0
set test_inputs  [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set_input_delay  {*}$at_core -max $west_external $test_inputs
set_input_delay  {*}$at_core -min $west_hold_in  $test_inputs
set_output_delay {*}$at_core -max $west_external $test_outputs
set_output_delay {*}$at_core -min $west_hold_out $test_outputs
