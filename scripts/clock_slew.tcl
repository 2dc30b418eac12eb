# ==============================================================
# clock_slew.tcl  clock slew at the clock pins of one level, one corner
# ==============================================================

# A report aid, not a check: the worst transition at the clock pins of
# the level's registers, latches, clock gates and macros, in the
# functional mode, on the flow's extraction of the routed level. A
# partition is read through its timing view of the same corner, so the
# top's figure leaves out the pins inside the partitions. The sign-off
# command's clocks check judges clock slew; this shows it between runs.
source flow/common.tcl

set corner $::env(SLEW_CORNER)
set limit  $::env(SLEW_LIMIT)
set ::clock_tree_built 1
read_db $level_dir/6_final.odb
read_libraries [list $corner]
read_sdc $level_sdc
set_layer_values
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final_$corner.spef

set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    lappend clock_pins $pin
  }
}
if {![llength $clock_pins]} {
  puts "FAIL input: no clock pins found in $level"
  exit 1
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $clock_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} { incr over }
}
puts [format "clock slew of %s at %s: %d clock pins, worst %.1f ps at %s, %d over %.1f ps" \
        $level $corner [llength $clock_pins] $worst $worst_pin $over $limit]
