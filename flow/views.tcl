# ==============================================================
# views.tcl  abstract and timing view of the partition, one corner
# ==============================================================

source flow/common.tcl

set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set spef      $::env(VIEWS_SPEF)

# The views leave out the driving cells, which the top replaces
set sdc_for_views 1

# A routed partition is timed with its built tree and extracted wires,
# a placed one with ideal clocks and estimated wires
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_db $::env(VIEWS_FROM)
read_libraries [list $corner]
read_sdc $level_sdc
set_layer_values
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# ==============================================================
# Forwarded divided clocks
# ==============================================================
# The model takes a forwarded divided clock's arc through the consensus
# term of the clock mux, by which clk_core reaches the mux output in this
# mode too, and not through the divider register, so the top saw clk_ch
# 85 ps early at SS (r15). A second model without the divided clocks, and
# with the master clock's arcs through the mux disabled, times the
# divider's path, and the view takes those pins from it.
if {[info exists views(forwarded_clocks)]} {
  foreach divided [all_clocks] {
    if {![$divided is_generated]} { continue }
    foreach root [get_property $divided sources] {
      set mux [get_cells -quiet -of_objects $root]
      if {![llength $mux]} { continue }
      foreach input [get_pins -of_objects $mux -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
          set_disable_timing -from [get_property $input lib_pin_name] -to [get_property $root lib_pin_name] $mux
        }
      }
    }
    delete_generated_clock $divided
  }
  set divider_model $views_dir/${level}_$corner.divider.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $divider_model
  exec $::env(PYTHON) flow/view_pins.py $views_dir/${level}_$corner.lib $divider_model \
    --pins {*}$views(forwarded_clocks) --prefix divider_ 2>@ stderr
  file delete $divider_model
}

# A partition's abstract must show its pin bands open: the band's own
# blockages keep the partition's wires out and are no metal, so they are
# left out (this session saves nothing), and the pins' own metal is taken
# out of the obstructions
if {$corner eq "slow" && [info exists pins(setback)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set band [expr {round($pins(setback) * $dbu)}]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= [$die xMin] + $band || [$box xMin] >= [$die xMax] - $band} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef {*}[abstract_options] $views_dir/$level.full.lef
  exec $::env(PYTHON) flow/abstract.py $views_dir/$level.full.lef $views_dir/$level.lef \
    --setback $pins(setback) --layers {*}$pins(setback_layers) 2>@ stderr
} elseif {$corner eq "slow"} {
  write_abstract_lef {*}[abstract_options] $views_dir/$level.lef
}
