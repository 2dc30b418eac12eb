# ==============================================================
# floorplan.tcl  outline, rows, tracks, macros and pins
# ==============================================================

source flow/common.tcl

read_physical
read_libraries $floorplan(corners)
read_verilog $level_dir/synth.v
link_design $level
read_sdc $level_sdc
set_layer_values

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================
# Facts for the floorplan scripts
# ==============================================================
# Cell area, scan growth, macros and ports, found in the netlist
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set swap_growth 0.0
set swap_count  0
foreach {plain scanned} $scan(swap) {
  set plain_master   [[ord::get_db] findMaster $plain]
  set scanned_master [[ord::get_db] findMaster $scanned]
  set growth($plain) [expr {([$scanned_master getWidth] - [$plain_master getWidth]) \
                            * [$plain_master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set block_masters([$master getName]) $master
    lappend macros [format {{"name": %s, "master": %s, "width": %.4f, "height": %.4f}} \
      [json_string [$inst getName]] [json_string [$master getName]] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists growth([$master getName])]} {
    set keep 0
    foreach pattern $scan(keep) {
      if {[string match $pattern [$inst getName]]} { set keep 1 }
    }
    if {!$keep} {
      set swap_growth [expr {$swap_growth + $growth([$master getName])}]
      incr swap_count
    }
  }
}

# Pin shapes of the hardened blocks, so the top can continue them
set macro_pins {}
foreach name [lsort [array names block_masters]] {
  set shapes {}
  foreach mterm [$block_masters($name) getMTerms] {
    foreach mpin [$mterm getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      lappend shapes [format {{"name": %s, "layer": %s, "x0": %.4f, "y0": %.4f, "x1": %.4f, "y1": %.4f}} \
        [json_string [$mterm getName]] [json_string [[$box getTechLayer] getName]] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  lappend macro_pins "[json_string $name]: \[\n      [join $shapes ",\n      "]\n    \]"
}

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [format {{"name": %s, "direction": %s}} \
    [json_string [$bterm getName]] [json_string [string tolower [$bterm getIoType]]]]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} { break }
}
set facts [open $level_dir/floorplan_facts.json w]
puts $facts "{"
puts $facts [format {  "level": %s,} [json_string $level]]
puts $facts [format {  "cell_area": %.3f,} $cell_area]
puts $facts [format {  "scan_growth": %.3f,} $swap_growth]
puts $facts [format {  "scan_flops": %d,} $swap_count]
puts $facts [format {  "site_width": %.4f,} [expr {[$site getWidth] / double($dbu)}]]
puts $facts [format {  "row_height": %.4f,} [expr {[$site getHeight] / double($dbu)}]]
puts $facts "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $facts "  \"macro_pins\": {\n    [join $macro_pins ",\n    "]\n  },"
puts $facts "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $facts "}"
close $facts

# ==============================================================
# Outline and rows
# ==============================================================
exec $::env(PYTHON) flow/floorplan.py $level_dir/floorplan_facts.json $level_dir/floorplan.tcl \
  --level $level --utilization $floorplan(utilization) --side-step $floorplan(side_step) \
  --core-margin $floorplan(core_margin) --site $floorplan(site) \
  --layout-growth [expr {[info exists floorplan(layout_growth)] ? $floorplan(layout_growth) : 1.0}] \
  --east-strip [expr {[info exists floorplan(east_strip)] ? $floorplan(east_strip) : 0.0}] \
  --core-side [expr {[info exists floorplan(core_side)] ? $floorplan(core_side) : 0.0}] >@ stdout 2>@ stderr
source $level_dir/floorplan.tcl

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ==============================================================
# Macros
# ==============================================================
if {[llength $macros]} {
  exec $::env(PYTHON) flow/macros.py $level_dir/floorplan_facts.json $level_dir/floorplan_size.json \
    $level_dir/macros.tcl --level $level \
    --east-strip [expr {[info exists floorplan(east_strip)] ? $floorplan(east_strip) : 0.0}] 2>@ stderr
  source $level_dir/macros.tcl
}

# ==============================================================
# Pins
# ==============================================================
# Pins keep clear of the supply straps on their layers
set pin_options [list --level $level --layers {*}$pins(layers) --upper-share $pins(upper_share) \
  --track-step $pins(track_step) --edge-margin $pins(edge_margin)]
if {[info exists pins(vertical_layers)]} {
  lappend pin_options --vertical-layers {*}$pins(vertical_layers)
}
foreach strap $pdn(straps) {
  lappend pin_options --strap {*}$strap
}
if {[llength $macros]} {
  lappend pin_options --macros $level_dir/macros_placed.json
}
if {[info exists pins(length)]} {
  lappend pin_options --pin-length $pins(length) --setback $pins(setback) \
    --setback-layers {*}$pins(setback_layers)
}
exec $::env(PYTHON) flow/pins.py $level_dir/floorplan_facts.json $level_dir/floorplan_size.json \
  $level_dir/pins.tcl {*}$pin_options 2>@ stderr
source $level_dir/pins.tcl

check_macros floorplan

stage_hook floorplan
save_stage 1_floorplan
