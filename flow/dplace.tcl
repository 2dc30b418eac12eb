# ==============================================================
# dplace.tcl  design repair and detailed placement
# ==============================================================

source flow/common.tcl

load_stage 4_gplace $place(corners)
set_dont_use $place(dont_use)
set_routing_layers -signal $place(routing_layers) -clock $place(clock_layers)
set_wire_rc -clock -layer $place(clock_wire_layer)

estimate_parasitics -placement
repair_design

stage_hook dplace
detailed_placement
improve_placement -random_seed $place(seed)
check_placement -verbose

estimate_parasitics -placement
check_endpoints 5_dplace
report_stage 5_dplace
save_stage 5_dplace
