# ==============================================================
# west_hold_tight.sdc  bad input of the west offsets check
# ==============================================================

# The partition's west budgets with an input minimum of 30 ps, above the
# clock to output of every top register that launches a west input.
# Only the west offsets check reads this file.
set west_inputs  [get_ports -filter "direction == input" {dsp_* wd_* rd_* cpl_* err_* div_run rst_core_sync_n}]
set west_outputs [get_ports -filter "direction == output" {dsp_* wd_* rd_* cpl_* err_*}]
set at_core [at_mean_arrival clk_core]

set west_hold_in  30
set west_hold_out -6
set_input_delay  {*}$at_core -min $west_hold_in  $west_inputs
set_output_delay {*}$at_core -min $west_hold_out $west_outputs
