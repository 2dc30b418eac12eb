# ==============================================================
# gplace.tcl  timing-driven global placement
# ==============================================================

source flow/common.tcl

load_stage 3_scan $place(corners)
set_dont_use $place(dont_use)
set_routing_layers -signal $place(routing_layers) -clock $place(clock_layers)

# Clock wires are estimated on the tree's own layer
set_wire_rc -clock -layer $place(clock_wire_layer)

stage_hook gplace
global_placement -timing_driven -density $place(density) {*}[global_placement_options $place(seed)]

check_endpoints 4_gplace
check_macros 4_gplace
save_stage 4_gplace
