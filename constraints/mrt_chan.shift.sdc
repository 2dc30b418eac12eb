# ==============================================================
# mrt_chan.shift.sdc  channel partition, scan shift mode
# ==============================================================

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# ==============================================================
# Mode
# ==============================================================
# Shift mode: the top drives clk_scan into clk_core, and the partition's
# clock mux passes it to the clk_ch registers past the divider
set_case_analysis 1 [get_ports scan_mode]

# The top gates div_run with scan_mode, so the divider stands still in
# shift and the clock mux passes the test clock alone
set_case_analysis 0 [get_ports div_run]

# ==============================================================
# clk_scan
# ==============================================================
set scan_period 10000
create_clock -name clk_scan -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold  8 [get_clocks clk_scan]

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
# Test interface, clk_scan
# ==============================================================
# The test controller's share of the 10 ns shift cycle on each side,
# from the mean clock arrival at the chain registers. The chain ends at
# the west edge meet the top's registers, and take the west ports' hold
# budgets (below).
set west_hold_in_shift  -25
set west_hold_out_shift -20
set test_external 4000
set test_inputs  [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set at_scan [at_mean_arrival clk_scan]
set_input_delay  {*}$at_scan -max $test_external       $test_inputs
set_input_delay  {*}$at_scan -min $west_hold_in_shift  $test_inputs
set_output_delay {*}$at_scan -max $test_external       $test_outputs
set_output_delay {*}$at_scan -min $west_hold_out_shift $test_outputs

# ==============================================================
# Functional ports, clk_scan
# ==============================================================
# The top holds the functional valids and readies low in shift, but the
# registers behind every port still take data: each port keeps the test
# interface's maximum. The hold budgets are derived as in the functional
# mode, from the top's leaves on clk_scan, and equal the functional ones.
# The controller port stays timed against mc_clk at the pin, which
# carries clk_scan in this mode.
set west_inputs  [get_ports -filter "direction == input" {dsp_* wd_* rd_* cpl_* err_* div_run rst_core_sync_n}]
set west_outputs [get_ports -filter "direction == output" {dsp_* wd_* rd_* cpl_* err_*}]
set_input_delay  {*}$at_scan -max $test_external       $west_inputs
set_input_delay  {*}$at_scan -min $west_hold_in_shift  $west_inputs
set_output_delay {*}$at_scan -max $test_external       $west_outputs
set_output_delay {*}$at_scan -min $west_hold_out_shift $west_outputs

set east_inputs  [get_ports -filter "direction == input" mc_*]
set east_outputs [get_ports -filter "direction == output" {mc_req_* mc_rsp_*}]
set at_pin [list -clock clk_scan -reference_pin [get_ports mc_clk]]
set_input_delay  {*}$at_pin -max $test_external $east_inputs
set_input_delay  {*}$at_pin -min 0              $east_inputs
set_output_delay {*}$at_pin -max $test_external $east_outputs
set_output_delay {*}$at_pin -min 0              $east_outputs

# Channel reset, asynchronous, held by scan_mode at the synchronizer
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]
