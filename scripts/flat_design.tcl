# ==============================================================
# flat_design.tcl  top and partitions linked flat for timing
# ==============================================================

# One corner and one mode in each session, so that a divided clock's
# latency never mixes two corners
set flat_top      $::env(FLAT_TOP)
set flat_corner   $::env(FLAT_CORNER)
set flat_mode     $::env(FLAT_MODE)
set flat_block    $::env(FLAT_BLOCK)
set flat_faults   {}

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
if {[info commands ::pnr_hook_flat] ne ""} {
  ::pnr_hook_flat
}

# A missing input fails the check; nothing is skipped
proc flat_input {path} {
  if {![file readable $path]} {
    puts "FAIL input: cannot read $path"
    exit 1
  }
  return $path
}

# ==============================================================
# Libraries of the corner
# ==============================================================
# The SRAMs have a typical view alone, which both corners read
switch $flat_corner {
  slow    { set cell_libs $::env(LIBS_SLOW_LIST) }
  fast    { set cell_libs $::env(LIBS_FAST_LIST) }
  default { puts "FAIL input: corner $flat_corner is neither slow nor fast"; exit 1 }
}
foreach lib [concat $cell_libs $::env(FLAT_MACRO_LIBS)] {
  read_liberty [flat_input $lib]
}

# ==============================================================
# Netlists
# ==============================================================
read_verilog [flat_input $::env(FLAT_TOP_NETLIST)]
if {$flat_block ne ""} {
  read_verilog [flat_input $::env(FLAT_BLOCK_NETLIST)]
}
link_design $flat_top

set flat_instances {}
if {$flat_block ne ""} {
  set flat_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $flat_block" *] {get_full_name $cell}]]
  if {[llength $flat_instances] != $::env(FLAT_BLOCK_COUNT)} {
    puts "FAIL input: $flat_top holds [llength $flat_instances] instances of $flat_block, not $::env(FLAT_BLOCK_COUNT)"
    exit 1
  }
}

# ==============================================================
# Parasitics
# ==============================================================
# The top's file, then the partition's file once for each instance
read_spef [flat_input $::env(FLAT_TOP_SPEF)]
foreach instance $flat_instances {
  read_spef -path $instance [flat_input $::env(FLAT_BLOCK_SPEF)]
}

# Every driver with a load is annotated. Drivers of unloaded nets (tie
# cells, unused macro outputs) are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded_drivers 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} { continue }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                         [llength [get_ports -quiet -of_objects $net]])} {
    lappend unannotated $name
  } else {
    incr unloaded_drivers
  }
}
if {[llength $unannotated]} {
  lappend flat_faults "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
}

# ==============================================================
# Constraints of the mode
# ==============================================================
set ::clock_tree_built 1
read_sdc [flat_input $::env(FLAT_SDC)]

# The top's constraints see a partition through its timing view, which
# holds no clock of its own. Flat, each instance's divided clock is
# defined as the partition's constraints define it: on the clock mux
# after the divider register, with the divider's clock pin as source.
# Without it clk_core would reach the clk_ch registers through the mux.
proc flat_divided_root {dividers} {
  set feedback [lmap cell $dividers {get_full_name $cell}]
  set fanin [get_pins -of_objects $dividers -filter "direction == input"]
  for {set level 0} {$level < 3} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $fanin] -filter "direction == output"]
    set fanin {}
    foreach driver $drivers {
      set cell [get_cells -quiet -of_objects $driver]
      if {![llength $cell]} { continue }
      lappend feedback [get_full_name $cell]
      set fanin [concat $fanin [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  set pins [get_pins -of_objects $dividers -filter "direction == output"]
  while {[llength $pins]} {
    set next {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] in $feedback} { continue }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
        return $output
      }
      lappend next $output
    }
    set pins $next
  }
  return {}
}

# Name of the clock defined on a pin, or empty
proc flat_clock_at {pin} {
  set full [get_full_name $pin]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $full} {
        return [get_name $clock]
      }
    }
  }
  return ""
}

set divided_name $::env(FLAT_BLOCK_DIVIDED)
set flat_divided_clocks {}
if {$divided_name ne ""} {
  foreach instance $flat_instances {
    set dividers [get_cells -quiet $instance/$::env(FLAT_BLOCK_DIVIDER)]
    set root [expr {[llength $dividers] ? [flat_divided_root $dividers] : {}}]
    if {![llength $root]} {
      puts "FAIL input: no clock mux found after the divider of $instance"
      exit 1
    }
    # Where the top's constraints already define the divided clock on the
    # same pin, as the partition's constraints do, that clock is kept
    set name [flat_clock_at $root]
    if {$name eq ""} {
      set name $divided_name.$instance
      create_generated_clock -name $name -source [get_pins -of_objects $dividers -filter "is_clock == 1"] \
        -master_clock $::env(FLAT_BLOCK_MASTER) -divide_by 2 $root
    }
    lappend flat_divided_clocks $name
  }
}

# The port budgets of the top's constraints count from the mean clk_core
# arrival at its registers, which the divided clocks change, so the
# constraints are read once more with them in place
if {[llength $flat_divided_clocks]} {
  read_sdc $::env(FLAT_SDC)
}

# Uncertainties of clk_ch as the partition's constraints give them
foreach name $flat_divided_clocks {
  set master $::env(FLAT_BLOCK_MASTER)
  set_clock_uncertainty -setup 50 [get_clocks $name]
  set_clock_uncertainty -hold  8  [get_clocks $name]
  set_clock_uncertainty -setup 50 -from [get_clocks $master] -to [get_clocks $name]
  set_clock_uncertainty -setup 50 -from [get_clocks $name] -to [get_clocks $master]
  set_clock_uncertainty -hold  8  -from [get_clocks $master] -to [get_clocks $name]
  set_clock_uncertainty -hold  8  -from [get_clocks $name] -to [get_clocks $master]
}
set_propagated_clock [all_clocks]
