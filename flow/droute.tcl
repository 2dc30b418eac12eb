# ==============================================================
# droute.tcl  detailed route and repair on extracted wires
# ==============================================================

source flow/common.tcl

set ::clock_tree_built 1
read_db $level_dir/5_3_groute.odb
read_scenes $clock(modes) $clock(corners)
set_layer_values
foreach mode $clock(modes) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $clock(modes) 0]

set_dont_use $place(dont_use)
unset_dont_use $clock(allowed)
set_dont_use $clock(barred)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
net_layers
extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ==============================================================
# Detailed route
# ==============================================================
stage_hook droute
set route_options [detailed_route_options $route(top_layer) $route(seed)]
detailed_route -output_drc $level_dir/reports/5_4_droute_drc.rpt {*}$route_options

# ==============================================================
# Repair on extracted wires
# ==============================================================
extract_for_timing
hold_repair_exclusions leave
repair_on_routes $route(setup_margin) $route(hold_margin) $clock(hold_buffers) $route_options
hold_repair_exclusions restore
mend_route_markers

set violations [router_violations $level_dir/reports/5_4_droute_drc.rpt]
set report [open $level_dir/reports/5_4_droute.txt w]
puts $report "router violations: $violations"
puts $report "wiring faults: [wiring_faults]"
close $report

# The database is written before extraction, which drops the router's
# patches
save_stitched_stage 5_4_droute

extract_for_timing
check_endpoints 5_4_droute
report_scenes 5_4_droute
