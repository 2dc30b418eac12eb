# ==============================================================
# common.tcl  kit, design and database steps of every stage
# ==============================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set level_sdc $::env(LEVEL_SDC)
set level_sdc_by_mode [dict create func $level_sdc]
if {[info exists ::env(LEVEL_SHIFT_SDC)] && $::env(LEVEL_SHIFT_SDC) ne ""} {
  dict set level_sdc_by_mode shift $::env(LEVEL_SHIFT_SDC)
}
file mkdir $level_dir/reports $level_dir/logs

source $::env(LEVEL_CFG)

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ==============================================================
# Kit views
# ==============================================================
# Liberty files of one corner: the kit's cells of that corner, and the
# macros' views, of which a partition's is written for each corner and
# listed by its slow file
proc corner_library_files {corner} {
  set kit [dict get {slow LIBS_SLOW_LIST typical LIBS_TYPICAL_LIST fast LIBS_FAST_LIST} $corner]
  return [concat $::env($kit) [lmap file $::env(MACRO_LIBS_LIST) {
    regsub {_slow\.lib$} $file "_$corner.lib"
  }]]
}

# Corners in this session: slow alone, or slow and fast
proc read_libraries {corners} {
  foreach corner {slow typical fast} {
    set files($corner) [corner_library_files $corner]
  }

  if {[llength $corners] == 1} {
    foreach file $files([lindex $corners 0]) {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $files($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Every mode and corner in one session, one scene each (func_slow and so
# on), for the stages from the clock tree on. The scenes stand before the
# constraints are read, so that port budgets see every corner.
# Each corner's scenes read that corner's partition view: with the slow
# view in the fast scenes the partition kept its slow delays there, and
# the top's repair from the tree on missed hold at the controller inputs
# (run r35, integration notes, section 8.3)
proc read_scenes {modes corners} {
  foreach corner $corners {
    set files($corner) [corner_library_files $corner]
  }
  set first [lindex $modes 0]
  define_corners {*}[lmap corner $corners {string cat ${first}_ $corner}]
  foreach corner $corners {
    foreach file $files($corner) {
      read_liberty -corner ${first}_$corner $file
    }
  }
  set_mode $first
  foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
    }
  }
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::level_sdc_by_mode $mode]
  }
  set_mode [lindex $modes 0]
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS_LIST) $::env(MACRO_LEFS_LIST)] {
    read_lef $lef
  }
}

proc set_layer_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ==============================================================
# Databases
# ==============================================================
proc load_stage {stage corners} {
  read_db $::level_dir/$stage.odb
  read_libraries $corners
  read_sdc $::level_sdc
  set_layer_values

  # Before the tree the ideal clock's slew reaches register pins only, so
  # a hardened block's clock pin would take the slew of the whole
  # unbuffered clock net into its output arcs. It gets that of a built
  # tree instead.
  if {[info exists ::place(block_clock_pins)]} {
    set_assigned_transition $::place(block_clock_slew) [get_pins $::place(block_clock_pins)]
  }
}

proc save_stage {stage} {
  write_db  $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
}

# Routing blockage on one layer, corners in microns
proc routing_blockage {layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Chain order of the stitched stages as a SCANCHAINS section of the DEF,
# which the database itself does not keep. OpenROAD's DEF reader needs a
# partition name in each chain.
proc write_scan_chains {def_file order_file} {
  set chains {}
  set previous {}
  set previous_chain {}
  set input [open $order_file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "chain\t*" $line]} { continue }
    lassign [split $line "\t"] chain position instance clock scan_in scan_out
    if {$chain ne $previous_chain} {
      set previous {}
      set previous_chain $chain
    }

    # A hardened block's own elements stand in its chain: the block takes
    # their place, entered by its pin on the net of the element before,
    # or of the scan input port where the chain starts with it
    if {[regexp {^(.*?[^\\])/} $instance -> block_name]} {
      if {[lindex $previous 0] eq $block_name} { continue }
      set block_inst [[ord::get_db_block] findInst $block_name]
      if {$previous eq ""} {
        set nets [list [[[ord::get_db_block] findBTerm [lindex $::scan(inputs) $chain]] getNet]]
      } else {
        set nets [list [[[[ord::get_db_block] findInst [lindex $previous 0]] findITerm [lindex $previous 1]] getNet]]
      }
      set block_input {}
      for {set depth 0} {$depth < 64 && $block_input eq "" && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {$inst eq $block_inst} {
              set block_input [[$iterm getMTerm] getName]
            } elseif {[[$inst getMaster] getName] ne "" && [llength [$inst getITerms]] <= 4} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
              }
            }
          }
        }
        set nets $next
      }
      if {$block_input eq ""} {
        error "scan chain $chain enters $block_name by no pin"
      }
      set block_output [string map [list $::scan(block_input_pin) $::scan(block_output_pin)] $block_input]
      dict lappend chains $chain [format "      %s ( IN %s ) ( OUT %s )" $block_name $block_input $block_output]
      set previous [list $block_name $block_output]
      continue
    }
    dict lappend chains $chain [format "      %s ( IN %s ) ( OUT %s )" $instance $scan_in $scan_out]
    set previous [list $instance $scan_out]
  }
  close $input

  set section [list "SCANCHAINS [dict size $chains] ;"]
  dict for {chain items} $chains {
    lappend section "  - chain_$chain" \
                    "    + PARTITION chain_$chain" \
                    "    + START PIN [lindex $::scan(inputs) $chain]" \
                    "    + ORDERED" {*}$items \
                    "    + STOP PIN [lindex $::scan(outputs) $chain] ;"
  }
  lappend section "END SCANCHAINS"

  set input [open $def_file]
  set text [read $input]
  close $input
  set at [string first "\nEND NETS\n" $text]
  if {$at < 0} {
    error "$def_file has no NETS section"
  }
  set at [expr {$at + [string length "\nEND NETS\n"]}]
  set output [open $def_file w]
  puts -nonewline $output [string range $text 0 [expr {$at - 1}]]
  puts $output [join $section "\n"]
  puts -nonewline $output [string range $text $at end]
  close $output
}

proc save_stitched_stage {stage} {
  save_stage $stage
  write_scan_chains $::level_dir/$stage.def $::level_dir/scan_chains.tsv
}

# ==============================================================
# Port buffers
# ==============================================================
# A buffer stands between every switching port and the logic: each load
# of an input port, and the driver of an output port, is a buffer or a
# hold buffer. The clock ports meet the tree's own cells. Returns the
# ports that break the rule, as {port direction}.
proc bare_ports {} {
  set buffers [concat $::scan(port_buffer_pattern) $::scan(hold_buffer_pattern)]
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $::scan(clock_ports)} { continue }
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$net getSigType] in {POWER GROUND}} { continue }
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} { continue }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      set buffer 0
      foreach pattern $buffers {
        if {[string match $pattern $master]} { set buffer 1 }
      }
      if {!$buffer} {
        lappend bare [list [$bterm getName] $direction]
        break
      }
    }
  }
  return $bare
}

# The cells that stand on a port's net, the port buffers of the rule
# above, are kept by every later repair, except those that the repair's
# own port buffering put there (skip), which its later steps resize but
# never remove: the setup repair after the top's clock tree took out the
# buffer that s2m_drs_ready met, a placement repair buffer that the port
# buffering had taken for the port's own (run r35). Kept at their first
# size, the port strip's BUFx3 cells, which repair had made hold buffers
# in r35, raised the flow's drop estimate at the strip's south end from
# 6.1 to 14.5 mV (r36a). Returns the count.
proc keep_port_buffers {{skip {}}} {
  set skipped [dict create]
  foreach name $skip { dict set skipped $name 1 }
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $::scan(clock_ports)} { continue }
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$net getSigType] in {POWER GROUND}} { continue }
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} { continue }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} { continue }
      set name [[$iterm getInst] getName]
      if {![dict exists $skipped $name]} { lappend kept $name }
    }
  }
  set kept [lsort -unique $kept]
  if {[llength $kept]} {
    set_dont_touch [get_cells $kept]
  }
  return [llength $kept]
}

# On a routed database: a buffer on each bare port, placed at its pin,
# the port's net rerouted. Writes each one that it adds to the report
# and returns their count. The new cells and nets take plain names: named
# after a bus port, with its brackets, the buffer's pins found no
# parasitics in the sign-off command's extraction (mc_req_id[1], r36).
proc mend_bare_ports {report route_options} {
  set bare [bare_ports]
  puts $report "bare ports: [llength $bare]"
  if {![llength $bare]} { return 0 }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  global_route
  global_route -start_incremental
  set added {}
  set nets {}
  foreach port $bare {
    lassign $port name direction
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$direction eq "INPUT"} {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      set buffer [insert_buffer -buffer_cell $::scan(port_buffer) -load_pins [get_pins $loads] \
                    -buffer_name port_eco_buffer -net_name port_eco_net -location $location]
    } else {
      set buffer [insert_buffer -buffer_cell $::scan(port_buffer) -net [get_nets [$net getName]] \
                    -buffer_name port_eco_buffer -net_name port_eco_net -location $location]
    }
    set inst [$block findInst [get_full_name $buffer]]
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
    }
    puts $report [format "  %-6s %-32s %s %s" [string tolower $direction] $name [$inst getName] \
                    [[$inst getMaster] getName]]
  }
  detailed_placement
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  set_dont_touch [get_cells $added]
  return [llength $added]
}

# Markers that the router's own check leaves, counted in its report
proc router_violations {report_file} {
  if {[info commands ::pnr_check_routes] ne ""} {
    ::pnr_check_routes $report_file
  } else {
    drt::check_drc -output_file $report_file
  }
  set input [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $input]]
  close $input
  return $count
}

# Faults of the routed metal, where the router counts them
proc wiring_faults {} {
  if {[info commands ::pnr_wiring_faults] ne ""} {
    return [::pnr_wiring_faults]
  }
  return "not checked"
}

# Options of the block abstract: exact shapes, or the tool's own choice
# where its include names one
proc abstract_options {} {
  if {[info commands ::pnr_abstract_options] ne ""} {
    return [::pnr_abstract_options]
  }
  return {-bloat_factor 0}
}

# ==============================================================
# Steps that the router's include may do its own way
# ==============================================================
# Each falls back to plain OpenROAD where the include has no hook.
proc scene_names {} {
  if {[info commands ::pnr_scene_names] ne ""} {
    return [::pnr_scene_names]
  }
  return [get_scenes]
}

proc global_placement_options {seed} {
  if {[info commands ::pnr_global_placement_options] ne ""} {
    return [::pnr_global_placement_options $seed]
  }
  return {}
}

proc tree_options {max_skew} {
  if {[info commands ::pnr_tree_options] ne ""} {
    return [::pnr_tree_options $max_skew]
  }
  return {}
}

proc repair_design_case_ports {} {
  if {[info commands ::pnr_repair_design_case_ports] ne ""} {
    ::pnr_repair_design_case_ports
    return
  }
  repair_design
}

# Seed of every detailed route, and its top layer where the router takes
# one apart from set_routing_layers
proc detailed_route_options {top_layer seed} {
  set options {}
  if {[info commands ::pnr_top_layer_options] ne ""} {
    set options [::pnr_top_layer_options $top_layer]
  }
  return [concat $options -or_seed $seed]
}

proc extraction_rules {file} {
  set ::extraction_rules $file
  if {[info commands ::pnr_extraction_rules] ne ""} {
    ::pnr_extraction_rules $file
  }
}

# Extracted parasitics handed to the timer
proc extract_for_timing {} {
  if {[info commands ::pnr_extract_for_timing] ne ""} {
    ::pnr_extract_for_timing
    return
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::level_dir/extracted.spef
  read_spef $::level_dir/extracted.spef
}

# Hold repair pads the ends short of their margin and no others
proc hold_repair_options {} {
  if {[info commands ::pnr_hold_repair_options] ne ""} {
    return [::pnr_hold_repair_options]
  }
  return {}
}

# Timing repair on extracted wires, then the changed nets routed again
proc repair_on_routes {setup_margin hold_margin hold_buffers route_options} {
  if {[info commands ::pnr_repair_on_routes] ne ""} {
    ::pnr_repair_on_routes $setup_margin $hold_margin $hold_buffers $route_options
    return
  }
  global_route
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent $hold_buffers \
    {*}[hold_repair_options]
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options
}

# Markers left after the repair's last route
proc mend_route_markers {} {
  if {[info commands ::pnr_mend_route_markers] ne ""} {
    ::pnr_mend_route_markers
  }
}

# Runs a hook of the place-and-route tool if its include defines one
proc stage_hook {name} {
  if {[info commands ::pnr_hook_$name] ne ""} {
    ::pnr_hook_$name
  }
}

# ==============================================================
# Reports
# ==============================================================
proc report_stage {stage} {
  set file $::level_dir/reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  foreach clock [all_clocks] {
    set ends [all_registers -clock $clock -data_pins]
    if {[llength $ends]} {
      report_checks -path_delay max -to $ends -group_path_count 3 -fields {fanout} -digits 1 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_properties >> $file

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [worst_slack -min]
  set area [expr {[rsz::design_area] * 1e12}]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
  }
  set summary [open $::level_dir/reports/${stage}_summary.txt w]
  puts $summary [format "placed %s: cells %d, area %.1f um2, utilization %.1f%%, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $::level $cells $area [expr {100.0 * $area / $core_area}] $setup_wns $setup_tns $hold_wns]
  close $summary
}

# Leaf latency of a clock at each corner of the mode of commands: count,
# least, mean and largest, midway between early and late, leaving out the
# registers that are clocked apart on purpose
proc clock_leaves {clock {apart {}}} {
  set found {}
  dict for {scene latencies} [::clock_arrival::sinks $clock] {
    set values {}
    dict for {pin latency} $latencies {
      set kept 1
      foreach pattern $apart {
        if {[string match $pattern [get_full_name $pin]]} { set kept 0 }
      }
      if {$kept} { lappend values $latency }
    }
    dict set found $scene [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $found
}

# Insertion of a hardened block's clock from its pin, from the block's
# own final report: mean, least and largest, for one scene and clock
proc block_insertion {scene clock_name {part mean}} {
  set input [open $::env(BLOCK_CLOCKS)]
  set text [read $input]
  close $input
  set pattern [format {(?n)^\s+%s\s+%s\s+\d+ leaves, insertion\s+([-\d.]+) ps \(\s*([-\d.]+) to\s+([-\d.]+)\)} $scene $clock_name]
  if {![regexp $pattern $text -> mean least largest]} {
    error "no insertion of $clock_name at $scene in $::env(BLOCK_CLOCKS)"
  }
  return [set $part]
}

# Leaves of the hardened blocks at each scene: the arrival at their clock
# pins plus their own insertion
proc block_leaf_lines {} {
  set lines {}
  foreach mode [dict keys $::level_sdc_by_mode] {
    set scenes [lmap scene [scene_names] {
      if {[regsub {_[^_]+$} $scene ""] eq $mode} { set scene } else { continue }
    }]
    if {![llength $scenes]} { continue }
    set_mode $mode
    foreach scene $scenes {
      set arrivals {}
      set clock_name ""
      foreach pin [get_pins $::clock(block_clock_pins)] {
        set clock_name [get_name [lindex [get_property $pin clocks] 0]]
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set head "($clock_name ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "no arrival of $clock_name at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
      set least   [tcl::mathfunc::min {*}$arrivals]
      set largest [tcl::mathfunc::max {*}$arrivals]
      set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend lines [format "  %-12s %-9s %5d block pins at %6.1f ps (%6.1f to %6.1f), block leaves %6.1f ps (%6.1f to %6.1f)" \
        $scene $clock_name [llength $arrivals] $mean $least $largest \
        [expr {$mean + [block_insertion $scene $clock_name]}] \
        [expr {$least + [block_insertion $scene $clock_name least]}] \
        [expr {$largest + [block_insertion $scene $clock_name largest]}]]
    }
  }
  set_mode [lindex [dict keys $::level_sdc_by_mode] 0]
  return $lines
}

# Stages from the clock tree on: paths, limits and clocks of every scene,
# and one summary line a scene
proc report_scenes {stage} {
  set file $::level_dir/reports/${stage}_timing.txt
  set scenes [scene_names]
  set report [open $file w]
  close $report
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
    report_clock_skew -scenes $scene -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set area [expr {[rsz::design_area] * 1e12}]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
  }

  set summary [open $::level_dir/reports/${stage}_summary.txt w]
  puts $summary [format "%s %s: cells %d, area %.1f um2, utilization %.1f%%" \
    $stage $::level $cells $area [expr {100.0 * $area / $core_area}]]
  foreach scene $scenes {
    puts $summary [format "  %-12s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach mode [dict keys $::level_sdc_by_mode] {
    if {$mode ni [lmap scene $scenes {regsub {_[^_]+$} $scene ""}]} { continue }
    set_mode $mode
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} { continue }
      set apart [expr {[info exists ::clock(offset_registers)] ? $::clock(offset_registers) : {}}]
      dict for {scene leaves} [clock_leaves [get_name $clock] $apart] {
        lassign $leaves count least mean largest
        puts $summary [format "  %-12s %-9s %5d leaves, insertion %6.1f ps (%6.1f to %6.1f), spread %5.1f ps" \
          $scene [get_name $clock] $count $mean $least $largest [expr {$largest - $least}]]
      }
    }
  }
  set_mode [lindex [dict keys $::level_sdc_by_mode] 0]
  if {[info exists ::clock(block_clock_pins)]} {
    puts $summary [join [block_leaf_lines] "\n"]
  }
  close $summary
}

# The divided clock's mux stands in a clock gating check that the timer
# infers between its inputs and that no repair can meet (in shift, where
# the flow leaves scan_mode free, and at the partition's mux in func as
# well); its select is steady in every mode. Left in, it kept the routed
# repair padding ends that met hold, 23,600 buffers in r31, so repair
# leaves it out.
proc divided_mux {} {
  if {![info exists ::clock(divided)]} { return {} }
  set_mode [lindex $::clock(modes) 0]
  set clocks [get_clocks -quiet $::clock(divided)]
  if {![llength $clocks]} { return {} }
  return [get_cells -of_objects [get_property $clocks sources]]
}

# Ends whose hold the level cannot mend, named with their reason in the
# level's settings, are left out of hold repair and timed again for the
# reports. Ports that the level must hold for longer than their budget
# asks, also named with their reason, take a lower minimum input or
# output delay while hold is repaired, against a port's clock or, named
# "mean", against the register nearest the clock's mean arrival, as the
# constraints time them. Ports whose setup the level must meet with room
# to spare take their budget, as the constraints give it, plus that room
# as their maximum delay. Taking either back also takes the hold side of
# the constraints' own multicycles, so the constraints are read again
# after it.

proc hold_repair_exclusions {action} {
  set mux [divided_mux]
  set modes [lsort -unique [lmap scene [scene_names] {regsub {_[^_]+$} $scene ""}]]
  foreach mode $modes {
    set_mode $mode
    if {[llength $mux]} {
      if {$action eq "leave"} {
        set_disable_inferred_clock_gating $mux
      } else {
        unset_disable_inferred_clock_gating $mux
      }
    }
    if {$action eq "leave"} {
      if {[info exists ::checks(hold_left)]} {
        set_false_path -hold -to [get_pins -filter "direction == input" $::checks(hold_left)]
      }
      if {[info exists ::checks(hold_extra)] && [dict exists $::checks(hold_extra) $mode]} {
        lassign [dict get $::checks(hold_extra) $mode] clock reference ports input_extra output_extra
        if {$reference eq "mean"} {
          set at [at_mean_arrival $clock]
        } else {
          set at [list -clock $clock -reference_pin [get_ports $reference]]
        }
        set inputs  [get_ports -quiet -filter "direction == input" $ports]
        set outputs [get_ports -quiet -filter "direction == output" $ports]
        if {[llength $inputs]} {
          set_input_delay -min [expr {-$input_extra}] {*}$at $inputs
        }
        if {[llength $outputs]} {
          set_output_delay -min [expr {-$output_extra}] {*}$at $outputs
        }
      }
      if {[info exists ::checks(setup_extra)] && [dict exists $::checks(setup_extra) $mode]} {
        lassign [dict get $::checks(setup_extra) $mode] clock reference ports budget extra
        set at [expr {$reference eq "mean" ? [at_mean_arrival $clock] :
                      [list -clock $clock -reference_pin [get_ports $reference]]}]
        set inputs  [get_ports -quiet -filter "direction == input" $ports]
        set outputs [get_ports -quiet -filter "direction == output" $ports]
        if {[llength $inputs]} {
          set_input_delay -max [expr {$budget + $extra}] {*}$at $inputs
        }
        if {[llength $outputs]} {
          set_output_delay -max [expr {$budget + $extra}] {*}$at $outputs
        }
      }
    } else {
      if {[info exists ::checks(hold_left)]} {
        unset_path_exceptions -hold -to [get_pins -filter "direction == input" $::checks(hold_left)]
      }
      read_sdc -mode $mode [dict get $::level_sdc_by_mode $mode]
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# Routing layers that the level's settings give to some nets, such as a
# clock trunk, for every step that routes or estimates them
proc net_layers {} {
  if {![info exists ::route(net_layers)]} { return }
  foreach {pattern layers} $::route(net_layers) {
    set nets [get_nets -quiet $pattern]
    if {![llength $nets]} { continue }
    if {[info commands ::pnr_route_layers_of_nets] ne ""} {
      ::pnr_route_layers_of_nets $layers $nets
    } else {
      puts "net layers: $pattern keeps the layers of its kind, as plain OpenROAD sets none for single nets"
    }
  }
}

# ==============================================================
# Checks that stop the flow
# ==============================================================
# Every endpoint is timed, but for forwarded clock outputs and the first
# stages of reset synchronizers, which set_max_delay alone bounds
proc check_endpoints {stage} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} { continue }
    set port [get_ports -quiet $name]
    if {[llength $port] && [sta::is_clock [sta::get_port_pin $port]]} { continue }
    set bounded 0
    foreach pattern $::checks(bounded_ends) {
      if {[string match $pattern $name]} { set bounded 1 }
    }
    if {!$bounded} { lappend open $name }
  }
  set report [open $::level_dir/reports/${stage}_endpoints.txt w]
  puts $report $text
  close $report
  if {[llength $open]} {
    error "$stage: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

# Every cell's supply pins are on the supply nets
proc check_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$stage: $open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# Every macro is fixed inside the core, on the site grid and apart from
# every other macro
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "$stage: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "$stage: macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
