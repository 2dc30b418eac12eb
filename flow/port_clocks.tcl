# ==============================================================
# port_clocks.tcl  registers behind the controller port use clk_ch
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS_LIST) {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW_LIST) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(LEVEL_SDC)

set clock   $::env(CHECK_CLOCK)
set outputs [get_ports -filter "direction == output" $::env(CHECK_OUTPUTS)]
set inputs  [get_ports -filter "direction == input" $::env(CHECK_INPUTS)]

# Returns the registers among pins whose clocks are not the expected one
proc foreign_registers {pins ports} {
  set found {}
  foreach pin $pins {
    if {[get_full_name $pin] in $ports} { continue }
    set cell [get_cells -of_objects $pin]
    set clocks {}
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set clocks [concat $clocks [lmap c [get_property $clock_pin clocks] {get_name $c}]]
    }
    if {[lsort -unique $clocks] ne [list $::clock]} {
      lappend found "[get_full_name $cell] ([join [lsort -unique $clocks] {, }])"
    }
  }
  return $found
}

# The top times the controller port through the partition's view, which
# refers it to clk_core, over the clk_ch cycle. That holds only while
# every register that drives the port's outputs or takes its inputs is
# clocked by clk_ch alone.
set port_names [lmap port [concat $inputs $outputs] {get_full_name $port}]
set starts [get_fanin -to $outputs -startpoints_only -flat]
set ends   [get_fanout -from $inputs -endpoints_only -flat]
set foreign [concat [foreign_registers $starts $port_names] [foreign_registers $ends $port_names]]

puts "port clocks: [llength $starts] start points and [llength $ends] end points at the port"
if {[llength $foreign]} {
  puts "port clocks: [llength $foreign] registers at the port are not on $clock alone:"
  foreach line [lrange $foreign 0 19] {
    puts "  $line"
  }
  exit 1
}
puts "port clocks: every register at the port is on $clock"
