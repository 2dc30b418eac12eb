# ==============================================================
# gplace.tcl  timing-driven global placement
# ==============================================================

source flow/common.tcl

load_stage 3_scan $place(corners)
set_dont_use $place(dont_use)
set_routing_layers -signal $place(routing_layers) -clock $place(clock_layers)

# Clock wires are estimated on the tree's own layer
set_wire_rc -clock -layer $place(clock_wire_layer)

# The rows of a port strip are left to the port buffers, which come
# with the scan chains
set block [ord::get_db_block]
set strip_rows [lmap row [$block getRows] {
  if {![string match *_strip [$row getName]]} { continue }
  $row getBBox
}]
set strip_blockage {}
if {[llength $strip_rows]} {
  set die [$block getDieArea]
  set strip_blockage [odb::dbBlockage_create $block [tcl::mathfunc::min {*}[lmap box $strip_rows {$box xMin}]] \
                        [$die yMin] [$die xMax] [$die yMax]]
}

stage_hook gplace
global_placement -timing_driven -density $place(density) {*}[global_placement_options $place(seed)]
if {$strip_blockage ne ""} {
  odb::dbBlockage_destroy $strip_blockage
}

check_endpoints 4_gplace
check_macros 4_gplace
save_stage 4_gplace
