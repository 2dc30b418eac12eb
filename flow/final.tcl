# ==============================================================
# final.tcl  fill, final database, netlist and parasitics
# ==============================================================

source flow/common.tcl

set ::clock_tree_built 1
read_db $level_dir/5_5_eco.odb
read_scenes $clock(modes) $clock(corners)
set_layer_values
foreach mode $clock(modes) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $clock(modes) 0]
extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ==============================================================
# Fill
# ==============================================================
filler_placement $fill(cells)
global_connect
check_placement -verbose
check_supplies 6_final

set block [ord::get_db_block]
set filler_count 0
set tap_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_SPACER  { incr filler_count }
    CORE_WELLTAP { incr tap_count }
  }
}

# ==============================================================
# Supply grid after routing
# ==============================================================
# Rails and straps of every supply net on their layers, and the block's
# supply pins on the strap layer alone
set grid_layers [list M1 M2 {*}[lmap strap $pdn(straps) {lindex $strap 0}]]
set pin_layer [lindex $pdn(grid_options) [expr {[lsearch $pdn(grid_options) -pins] + 1}]]
set grid_report [open $level_dir/reports/6_final_grid.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  check_power_grid -net $net_name
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict incr shapes [[$wire getTechLayer] getName] }
    }
  }
  foreach layer $grid_layers {
    if {![dict exists $shapes $layer]} {
      error "6_final: $net_name has no shapes on $layer"
    }
  }
  set pin_shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict incr pin_shapes [[$box getTechLayer] getName] }
    }
  }
  if {[dict keys $pin_shapes] ne [list $pin_layer]} {
    error "6_final: the pins of $net_name lie on [dict keys $pin_shapes], not on $pin_layer alone"
  }
  puts $grid_report [format "%s: shapes %s; pins %s" $net_name $shapes $pin_shapes]
}
close $grid_report

stage_hook final
set violations [router_violations $level_dir/reports/6_final_drc.rpt]
set report [open $level_dir/reports/6_final.txt w]
puts $report "fillers: $filler_count"
puts $report "taps: $tap_count"
puts $report "router violations: $violations"
puts $report "wiring faults: [wiring_faults]"
close $report

# ==============================================================
# Final database and netlist
# ==============================================================
# Written before extraction, which drops the router's patches
save_stitched_stage 6_final
write_verilog -remove_cells [concat $fill(cells) $taps(cell)] $level_dir/6_final.v

# ==============================================================
# Parasitics and timing
# ==============================================================
# The kit has one set of extraction rules, so every corner's file holds
# the same extraction.
extract_parasitics -ext_model_file $::extraction_rules
foreach corner {slow typical fast} {
  write_spef $level_dir/6_final_$corner.spef
}
read_spef $level_dir/6_final_slow.spef
check_endpoints 6_final
report_scenes 6_final
