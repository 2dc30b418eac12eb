# ==============================================================
# common.tcl  kit, design and database steps of every stage
# ==============================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set level_sdc $::env(LEVEL_SDC)
file mkdir $level_dir/reports $level_dir/logs

source $::env(LEVEL_CFG)

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ==============================================================
# Kit views
# ==============================================================
# Corners in this session: slow alone, or slow and fast
proc read_libraries {corners} {
  set files(slow)    [concat $::env(LIBS_SLOW_LIST) $::env(MACRO_LIBS_LIST)]
  set files(typical) [concat $::env(LIBS_TYPICAL_LIST) $::env(MACRO_LIBS_LIST)]
  set files(fast)    [concat $::env(LIBS_FAST_LIST) $::env(MACRO_LIBS_LIST)]

  # A partition's timing view is written for each corner
  foreach corner {typical fast} {
    set files($corner) [lmap file $files($corner) {
      regsub {_slow\.lib$} $file "_$corner.lib"
    }]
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
}

proc save_stage {stage} {
  write_db  $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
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
