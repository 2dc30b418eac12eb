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
# The flow's own extraction of each level, or the files that the sign-off
# command extracted afresh with its own settings. Both levels are read
# from one source; a missing file fails, with no fall-back to the other.
set flat_parasitics $::env(FLAT_PARASITICS)
if {$flat_parasitics ni {flow signoff}} {
  puts "FAIL input: parasitics source $flat_parasitics is neither flow nor signoff"
  exit 1
}
set top_spef [flat_input $::env(FLAT_TOP_SPEF)]
set block_spef [expr {$flat_block eq "" ? "" : [flat_input $::env(FLAT_BLOCK_SPEF)]}]

# A sign-off extraction must be of the routed database that the flat
# design reads: its run's report names the level's final DEF by hash
proc flat_extracted_from {report def} {
  set channel [open [flat_input $report] r]
  set text [read $channel]
  close $channel
  set hash [lindex [exec sha256sum [flat_input $def]] 0]
  if {![regexp {"inputs"\s*:\s*\{([^\}]*)\}} $text -> inputs] || ![string match "*\"$hash\"*" $inputs]} {
    puts "FAIL input: $report is of another layout than $def"
    exit 1
  }
  if {![regexp {"parasitics"\s*:\s*\{\s*"status"\s*:\s*"(pass|fail|open)"} $text]} {
    puts "FAIL input: $report holds no ended parasitics check"
    exit 1
  }
}
if {$flat_parasitics eq "signoff"} {
  flat_extracted_from $::env(FLAT_TOP_REPORT) $::env(FLAT_TOP_DEF)
  if {$flat_block ne ""} {
    flat_extracted_from $::env(FLAT_BLOCK_REPORT) $::env(FLAT_BLOCK_DEF)
  }
}

# Names of the nets that a SPEF file holds, with the escapes taken out.
# A file of another design, or one that ends inside a net, fails.
proc spef_net_names {path design} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*DESIGN "([^"]*)"} [string range $text 0 4095] -> found] || $found ne $design} {
    puts "FAIL input: $path is not a SPEF file of $design"
    exit 1
  }

  # The name map, once its escapes are out, is a list of index and name
  set map {}
  set start [string first "\n*NAME_MAP\n" $text]
  if {$start >= 0} {
    set start [expr {$start + 11}]
    set end [string first "\n\n" $text $start]
    set map [string map {\\ {} \n { }} [string range $text $start $end]]
  }

  set nets [regexp -all -inline {\n\*D_NET (\S+) } $text]
  set ends [regexp -all {\n\*END\s*\n} $text]
  if {![llength $nets] || $ends != [llength $nets] / 2} {
    puts "FAIL input: $path ends inside a net ([expr {[llength $nets] / 2}] nets, $ends ends)"
    exit 1
  }
  set held {}
  foreach {- name} $nets {
    if {[dict exists $map $name]} {
      dict set held [dict get $map $name] 1
    } else {
      dict set held [string map {\\ {}} $name] 1
    }
  }
  return $held
}

# The top's loaded nets that its file lacks. A net that joins ports
# straight to partition pins has no wire of the top where the port lies
# on the pin. Both kinds are listed, counted and faults. The timer would
# stop at such a net, or take it as a wire of no length, so each takes
# the top's part of the flow's extraction, and the report says so.
set top_spef_nets [spef_net_names $top_spef $flat_top]
if {$flat_block ne ""} {
  spef_net_names $block_spef $flat_block
}
set top_nets 0
set unwired {}
set unextracted {}
set lacking_names {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set loaded [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {!$loaded || [llength $pins] + [llength $ports] < 2} { continue }
  incr top_nets
  set name [get_full_name $net]
  if {[dict exists $top_spef_nets [string map {\\ {}} $name]]} { continue }
  set masters [lsort -unique [lmap cell [get_cells -quiet -of_objects $pins] {get_property $cell ref_name}]]
  if {[llength $ports] && $flat_block ne "" && $masters eq [list $flat_block]} {
    lappend unwired $name
  } else {
    lappend unextracted $name
  }
  dict set lacking_names $name 1
  foreach pin $pins {
    dict set lacking_names [get_full_name $pin] 1
  }
}
set lacking [expr {[llength $unwired] + [llength $unextracted]}]

set lacking_file [open $::env(FLAT_LACKING) w]
puts $lacking_file "# loaded nets of $flat_top that $top_spef lacks ($flat_parasitics extraction)"
foreach name $unwired { puts $lacking_file "$name port to partition pin" }
foreach name $unextracted { puts $lacking_file "$name other" }
close $lacking_file

if {[llength $unwired]} {
  lappend flat_faults "[llength $unwired] nets from ports straight to partition pins lack the top's parasitics, such as [lrange $unwired 0 2]"
}
if {[llength $unextracted]} {
  lappend flat_faults "[llength $unextracted] other loaded nets lack the top's parasitics, such as [lrange $unextracted 0 2]"
}

# The top's file, then the partition's file once for each instance. A
# later file replaces the nets that it holds, and a partition's file adds
# the part of each net inside the instance.
set fill_spef ""
if {$lacking && $flat_parasitics eq "signoff"} {
  set fill_spef [flat_input $::env(FLAT_TOP_FILL_SPEF)]
  read_spef $fill_spef
}
read_spef $top_spef
foreach instance $flat_instances {
  read_spef -path $instance $block_spef
}

# The source, the files and the nets that the top's file lacks, for the
# head of each report
set flat_parasitics_lines [list \
  [format "  %-22s %s extraction" parasitics $flat_parasitics] \
  [format "  %-22s %s, %d loaded nets" "top's file" $top_spef $top_nets] \
  [format "  %-22s %d (%d from ports straight to partition pins), listed in %s" \
    "nets it lacks" $lacking [llength $unwired] $::env(FLAT_LACKING)]]
if {$fill_spef ne ""} {
  lappend flat_parasitics_lines [format "  %-22s %s" "taken for those from" $fill_spef]
}
if {$flat_block ne ""} {
  lappend flat_parasitics_lines \
    [format "  %-22s %s, read for each of %d instances" "partition's file" $block_spef [llength $flat_instances]]
}

# Every driver with a load is annotated. Drivers of unloaded nets (tie
# cells, unused macro outputs) are counted apart. A partition's net takes
# the name of the pin by which it leaves, and where the top's file lacks
# the net outside, it is counted once, above.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded_drivers 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} { continue }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} {
    incr unloaded_drivers
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $lacking_names $net_name]} { continue }
  set loaded [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {!$loaded && [string first / $net_name] < 0} {
    set loaded [llength [get_ports -quiet -of_objects $net]]
  } elseif {!$loaded} {
    set loaded [llength [get_pins -quiet -filter "is_hierarchical == 1" $net_name]]
  }
  if {$loaded} {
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
