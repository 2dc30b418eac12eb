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

# Cut boxes of one via placed at x y that reach outside the inside box,
# one line each in microns
proc write_cuts {out via x y inside} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $inside inside_x0 inside_y0 inside_x1 inside_y1
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      continue
    }
    set x0 [expr {$x + [$box xMin]}]
    set y0 [expr {$y + [$box yMin]}]
    set x1 [expr {$x + [$box xMax]}]
    set y1 [expr {$y + [$box yMax]}]
    if {$x0 >= $inside_x0 && $y0 >= $inside_y0 && $x1 <= $inside_x1 && $y1 <= $inside_y1} {
      continue
    }
    puts $out [format "%s %.4f %.4f %.4f %.4f" [$layer getName] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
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

  # The abstract shows no cut layer, so the top's router would land its
  # own cuts beside the partition's at the pins' inner ends. The cuts
  # within 1.6 um of the outline (the abstract's exact strip and the
  # widest cut spacing beyond it) are listed from the vias and added.
  set reach [expr {round(1.6 * $dbu)}]
  set inside [list [expr {[$die xMin] + $reach}] [expr {[$die yMin] + $reach}] \
    [expr {[$die xMax] - $reach}] [expr {[$die yMax] - $reach}]]
  set cuts [open $views_dir/$level.cuts w]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        write_cuts $cuts $via {*}[$box getViaXY] $inside
      }
    }

    if {[$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      write_cuts $cuts $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] $inside
    }
  }
  close $cuts

  puts [exec $::env(PYTHON) flow/abstract.py $views_dir/$level.full.lef $views_dir/$level.lef \
    --setback $pins(setback) --layers {*}$pins(setback_layers) \
    --cuts $views_dir/$level.cuts 2>@ stderr]
} elseif {$corner eq "slow"} {
  write_abstract_lef {*}[abstract_options] $views_dir/$level.lef
}
