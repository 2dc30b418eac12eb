# ==============================================================
# pnr_hooks.tcl  laypnr settings that the stages call by name
# ==============================================================

# Each stage ends on the checks that its result can already pass: the
# grid with cells on it waits for legal places; hold, slew and the
# clock's pulse checks wait for the clock tree; timed ends are judged by
# the flow's own endpoint check.
proc pnr_hook_floorplan {} {
  check_run clocked
}

proc pnr_hook_pdn {} {
  check_run power_grid
}

proc pnr_hook_scan {} {
  check_run power_grid
}

# Effort of the optimizing steps, the same in every stage so runs repeat
proc pnr_hook_gplace {} {
  set_effort normal
  check_run clocked
}

proc pnr_hook_dplace {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_stitch {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_cts {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_groute {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

# The router holds no step for the technology's density rules on M5 and
# the pad layer, and says so; density is the layout deck's to judge. The
# kit has no antenna rules, which the repair on routed wires reports.
proc pnr_hook_droute {} {
  set_effort normal
  check_run -allow {DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations}
}

proc pnr_hook_eco {} {
  set_effort normal
  check_run -allow {DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations}
}
proc pnr_hook_final {} {
  check_run -allow {DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations}
}

# Exact shapes within 1.5 um of the block's edge, where the level above
# reaches its pins, and the inside closed
proc pnr_abstract_options {} {
  return {-bloat_factor 0 -edge_detail 1.5}
}

# The project's flat checks judge their own figures and end the run by
# them. Linked flat, the partitions' pins are hierarchical, so the top's
# exceptions that end at them (written for the partition's timing view)
# match no path and are dropped with STA-3440.
proc pnr_hook_flat {} {
  check_run -allow {{STA-3440:no path can end at 'u_chan_}} {}
}

# The flow's drop estimate judges nothing. The SRAMs' supply pins hold
# metal inside the macro that no wire of the grid reaches, which the
# analysis names and joins to the pin's nearest metal.
proc pnr_hook_ir_estimate {} {
  check_run -allow {PSM-9101} {}
}

# The aid that sets the partition's timing view beside its own paths
# judges nothing, and its input and output delays of zero leave hold
# misses that are no fault of the partition
proc pnr_hook_view_arcs {} {
  check_run {}
}

# ==============================================================
# Commands and options beyond OpenROAD's
# ==============================================================
# The flow calls these through its own wrappers, which take plain
# OpenROAD commands where a hook is missing.

# Scene names, in the order of definition; the scenes are objects here
proc pnr_scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Seed of global placement
proc pnr_global_placement_options {seed} {
  return [list -random_seed $seed]
}

# Skew limit of the tree builder; clock gates are not cloned
proc pnr_tree_options {max_skew} {
  return [list -max_skew $max_skew -no_gate_clones]
}

# Repair that also buffers case-held ports such as the scan enable
proc pnr_repair_design_case_ports {} {
  repair_design -case_ports
}

# Layer range of named nets, such as the clock trunk
proc pnr_route_layers_of_nets {layers nets} {
  set_net_routing -layers $layers $nets
}

# The detailed router's top layer, given at each call
proc pnr_top_layer_options {layer} {
  return [list -top_routing_layer $layer]
}

# Extraction rules, which the wire estimates follow as well
proc pnr_extraction_rules {file} {
  set_extraction_rules_file $file
}

proc pnr_extract_for_timing {} {
  extract_parasitics -for_timing
}

# Hold repair pads only the ends short of the margin. By default it also
# pads ends that meet hold narrowly, for coupling and variation, which
# no limit asks for: 23,600 of the top's 34,208 hold buffers in r31.
proc pnr_hold_repair_options {} {
  return {-hold_missed_only}
}

# Rounds of repair on extracted wires, each routed and extracted again
proc pnr_repair_on_routes {setup_margin hold_margin hold_buffers route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffers {*}[pnr_hold_repair_options]] -route_args $route_options
}

# Extraction drops the router's patches, so the markers are mended again
# before the database is written
proc pnr_mend_route_markers {} {
  finish_route
}

# The router's own check of the routed design
proc pnr_check_routes {report_file} {
  detailed_route -check_only -output_drc $report_file
}

# Count of faults in the routed metal
proc pnr_wiring_faults {} {
  return [check_wiring]
}
