# ==============================================================
# mrt_top.shift.sdc  top level, scan shift mode
# ==============================================================

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ==============================================================
# Mode
# ==============================================================
# Shift mode: the root mux passes clk_scan to every register, the
# management mux and each partition's clock mux pass it on unchanged
set_case_analysis 1 [get_ports scan_mode]

# clk_core reaches, through its port buffer, only the root mux, which
# scan_mode turns away from it: its value does not matter in this mode,
# and none is timed from it
set_case_analysis 0 [get_ports clk_core]

# ==============================================================
# clk_scan
# ==============================================================
set scan_period 10000
# Defined on the port; its port buffer beside the root mux drives the
# test inputs of the root mux and the management mux, and is part of
# every register's latency, which the budgets below are taken from
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold  8   [get_clocks clk_scan]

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
# Test interface, clk_scan
# ==============================================================
# The test controller's share of the 10 ns shift cycle on each side,
# from the mean clock arrival at the chain registers
set test_budget 4000
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set at_scan [at_mean_arrival clk_scan]
set_input_delay  {*}$at_scan -max $test_budget $test_inputs
set_input_delay  {*}$at_scan -min 0            $test_inputs
set_output_delay {*}$at_scan -max $test_budget $test_outputs
set_output_delay {*}$at_scan -min 0            $test_outputs

# ==============================================================
# Functional ports, clk_scan
# ==============================================================
# Valids and readies are held low in shift, but the registers behind
# every port still take data: each port keeps the test budget. The
# controller and management ports stay timed against their forwarded
# clock pins, which carry clk_scan in this mode.
set link_inputs  [get_ports -filter "direction == input" {m2s_* s2m_*}]
set link_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay  {*}$at_scan -max $test_budget $link_inputs
set_input_delay  {*}$at_scan -min 0            $link_inputs
set_output_delay {*}$at_scan -max $test_budget $link_outputs
set_output_delay {*}$at_scan -min 0            $link_outputs

foreach clock_port [lsort [get_ports {mc*_clk mgmt_clk}]] {
  set prefix [string range [get_name $clock_port] 0 end-3]
  set inputs  [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -filter "direction == output && name != [get_name $clock_port]" ${prefix}*]
  set at_pin [list -clock clk_scan -reference_pin $clock_port]
  set_input_delay  {*}$at_pin -max $test_budget $inputs
  set_input_delay  {*}$at_pin -min 0            $inputs
  set_output_delay {*}$at_pin -max $test_budget $outputs
  set_output_delay {*}$at_pin -min 0            $outputs
}

# ==============================================================
# Resets, asynchronous
# ==============================================================
# Every reset synchronizer is held by scan_mode; only a bound to the
# first stage, or to the partition's pin, is kept
set core_resets [get_ports {rst_core_n rst_mgmt_n}]
set_max_delay $scan_period -ignore_clock_latency -from $core_resets
set_false_path -hold -from $core_resets

set channel_resets [get_ports rst_ch_n*]
set channel_reset_pins [get_pins -of_objects [get_cells -filter "ref_name == mrt_chan"] -filter "name == rst_ch_n"]
# Each channel reset is synchronized inside its partition
set_max_delay $scan_period -ignore_clock_latency -from $channel_resets -to $channel_reset_pins
set_false_path -hold -from $channel_resets
