# ==============================================================
# ir_estimate.tcl  static drop of the routed level, the flow's estimate
# ==============================================================
# The flow's own analysis of the final database, to judge a grid change
# before a sign-off run. Cells take their typical-corner power in the
# functional mode at the timer's default activity, each SRAM the power
# that the level's configuration sets for its kind (pdn(macro_power)), and
# the grid is fed over its top straps. Its figures compare layouts with
# one another; they judge nothing, and the sign-off command's drop, taken
# at the workload's activity, is the one that counts.

source flow/common.tcl

set ::clock_tree_built 1
read_db $level_dir/6_final.odb
read_libraries typical
read_sdc $level_sdc
set_layer_values
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final_typical.spef

set block [ord::get_db_block]
set supply $pdn(ir_supply)
set powered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $pdn(macro_power) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $pdn(macro_power) $master]
    incr powered
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
stage_hook ir_estimate

set report [open $level_dir/reports/ir_estimate.txt w]
puts $report "SRAMs with the configured power: $powered"
foreach net_name {VDD VSS} {
  set voltage_file $level_dir/reports/ir_estimate_$net_name.csv
  analyze_power_grid -net $net_name -source_type STRAPS -voltage_file $voltage_file

  # Worst drop over all instance pins, and the worst at each SRAM
  set input [open $voltage_file]
  gets $input
  set worst 0.0
  set worst_at ""
  set macro_worst {}
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} { continue }
    set name [lindex $fields 0]
    set volts [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $name
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $pdn(macro_power) [[$inst getMaster] getName]]} {
      if {![dict exists $macro_worst $name] || $drop > [dict get $macro_worst $name]} {
        dict set macro_worst $name $drop
      }
    }
  }
  close $input
  if {$worst_at eq ""} {
    error "ir_estimate: no instance pin of $net_name in $voltage_file"
  }
  puts $report [format "%s: worst %.2f mV, %.3f%% of %.2f V, at %s" $net_name [expr {$worst * 1e3}] \
                  [expr {100.0 * $worst / $supply}] $supply $worst_at]
  foreach {name drop} [lsort -stride 2 -index 1 -real -decreasing $macro_worst] {
    puts $report [format "  %-48s %.2f mV %.3f%%" $name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
  }
}
close $report
