# ==============================================================
# groute.tcl  global route, repair on routed estimates, antennas
# ==============================================================

source flow/common.tcl

set ::clock_tree_built 1
read_db $level_dir/5_2_cts.odb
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

# One share of the tracks held back on every layer, or one a layer
if {[llength $route(adjustment)] == 1} {
  set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
} else {
  foreach {layer share} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $share
  }
}

# ==============================================================
# Global route
# ==============================================================
# An overflow left here stops the stage: no detailed route starts on it
stage_hook groute
set congestion_file $level_dir/reports/5_3_groute_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file

# ==============================================================
# Repair on routed estimates
# ==============================================================
estimate_parasitics -global_routing
if {![info exists route(design_repair)] || $route(design_repair)} {
  repair_design
}
set repair_options [expr {[info exists route(repair_options)] ? $route(repair_options) : {}}]
if {"-setup" ni $repair_options} {
  lappend repair_options {*}[hold_repair_options]
}
hold_repair_exclusions leave
repair_timing -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
  -max_buffer_percent $clock(hold_buffers) {*}$repair_options
hold_repair_exclusions restore
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $congestion_file

# ==============================================================
# Antennas
# ==============================================================
# Repaired only where the technology gives antenna rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { set antenna_rules 1 }
}
set report [open $level_dir/reports/5_3_groute.txt w]
if {$antenna_rules} {
  repair_antennas {*}$route(antenna_repair)
  detailed_placement
  global_route -congestion_report_file $congestion_file
  puts $report "antenna rules: repaired"
} else {
  puts $report "antenna rules: none in the technology"
}
close $report

estimate_parasitics -global_routing
check_endpoints 5_3_groute
check_supplies 5_3_groute
report_scenes 5_3_groute
save_stitched_stage 5_3_groute
