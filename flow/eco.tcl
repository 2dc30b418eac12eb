# ==============================================================
# eco.tcl  last timing fixes on the routed database
# ==============================================================

source flow/common.tcl

set ::clock_tree_built 1
read_db $level_dir/5_4_droute.odb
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
stage_hook eco

# ==============================================================
# Misses on the extracted wires
# ==============================================================
extract_for_timing

# Endpoints short of setup or hold in any scene. Clock-gating ends are
# left out: the flow leaves scan_mode free, so the management clock mux
# shows a gating check in shift mode that the sign-off modes, which hold
# scan_mode, do not have.
proc misses {} {
  set ends {}
  foreach mode [lsort -unique [lmap scene [scene_names] {regsub {_[^_]+$} $scene ""}]] {
    set_mode $mode
    foreach delay {max min} {
      foreach path_end [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 10000 \
                          -endpoint_path_count 1] {
        if {[$path_end is_gated_clock]} { continue }
        dict set ends "$delay [get_full_name [[$path_end path] pin]]" [$path_end slack]
      }
    }
  }
  set_mode [lindex $::clock(modes) 0]
  return $ends
}

proc report_misses {report label ends} {
  puts $report "endpoints short $label: [dict size $ends]"
  dict for {end slack} $ends {
    puts $report [format "  %-5s %-60s %8.2f ps" {*}$end [expr {$slack * 1e12}]]
  }
}

# A round of repair with no margin touches only the endpoints that the
# routed stage left short, and a database without one passes through
# unchanged
set report [open $level_dir/reports/5_5_eco.txt w]
set route_options [detailed_route_options $route(top_layer) $route(seed)]

# A port that meets logic without a buffer gets one here, whichever step
# took its buffer out; none is expected, since the port buffers are kept
# from the scan stitch on
if {[mend_bare_ports $report $route_options]} {
  extract_for_timing
}

hold_repair_exclusions leave
set before [misses]
report_misses $report before $before
if {[dict size $before]} {
  repair_on_routes 0 0 $clock(hold_buffers) $route_options
  mend_route_markers
  extract_for_timing
}
report_misses $report after [misses]
hold_repair_exclusions restore
puts $report "router violations: [router_violations $level_dir/reports/5_5_eco_drc.rpt]"
close $report

save_stitched_stage 5_5_eco
check_endpoints 5_5_eco
report_scenes 5_5_eco
