# ==============================================================
# pdn.tcl  tap cells and power grid
# ==============================================================

source flow/common.tcl

read_db $level_dir/1_floorplan.odb

# ==============================================================
# Rows
# ==============================================================
# The rows end 3 um short of the column of hardened blocks: the channels
# between the blocks are for routing, and cells there would want rails
# up to the die's east edge.
set strip_x {}
if {[info exists pdn(strap_keepout)]} {
  lassign $pdn(strap_keepout) master width
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_x {}
  set column_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend column_x [[$inst getBBox] xMin]
      lappend column_east [[$inst getBBox] xMax]
    }
  }
  if {[llength $column_x]} {
    set cut_x [expr {[tcl::mathfunc::min {*}$column_x] - round($width * $dbu)}]
    set strip_x [expr {[tcl::mathfunc::max {*}$column_east] + round($pdn(east_strip_gap) * $dbu)}]
    set strip_end [expr {[[$block getDieArea] xMax] - round([lindex $pdn(east_keepout) 0] * $dbu)}]
    set strip_rows {}
    foreach row [$block getRows] {
      if {[[$row getBBox] xMax] <= $cut_x} { continue }
      lassign [$row getOrigin] x y
      set spacing [$row getSpacing]
      set sites [expr {($cut_x - $x) / $spacing}]
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
      }
      set strip_start [expr {$x + (($strip_x - $x + $spacing - 1) / $spacing) * $spacing}]
      lappend strip_rows [list ${name}_strip $site $strip_start $y $orient \
                            [expr {($strip_end - $strip_start) / $spacing}] $spacing]
    }
  }
}

# ==============================================================
# Taps
# ==============================================================
tapcell -distance $taps(distance) \
  -tapcell_master $taps(cell) -endcap_master $taps(cell) \
  -halo_width_x $taps(halo) -halo_width_y $taps(halo)

# East of the column, rows begin again for the controller port strip,
# after the taps, whose halo would cut them to their last micrometre, and
# end short of the die's edge, where the supply pins are the top
# layer's alone. Each takes a tap at its east end.
if {$strip_x ne ""} {
  set tap_master [[ord::get_db] findMaster $taps(cell)]
  foreach strip_row $strip_rows {
    lassign $strip_row name site x y orient sites spacing
    if {$sites <= 0} { continue }
    set row [odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing]
    set row_box [$row getBBox]
    set tap [odb::dbInst_create $block $tap_master ${name}_tap]
    $tap setOrient $orient
    $tap setLocation [expr {[$row_box xMax] - [$tap_master getWidth]}] [$row_box yMin]
    $tap setPlacementStatus LOCKED
  }
}

# ==============================================================
# Supply nets
# ==============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================
define_pdn_grid -name core_grid -voltage_domains CORE {*}$pdn(grid_options)
add_pdn_stripe -grid core_grid -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $pdn(rail_width) -followpins
foreach strap $pdn(straps) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset {*}$pdn(strap_options)
}

# The port strip's rails join a pair of straps of its own in the middle
# of the strip, which the channels' M6 straps cross
if {$strip_x ne ""} {
  lassign $pdn(east_strip_straps) layer width spacing
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {($strip_x + [$die xMax]) / 2.0}]
  set offset [expr {($middle - [$core xMin]) / $dbu - $width - $spacing / 2.0}]
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
    -pitch [expr {2 * ($width + $spacing)}] -offset $offset -number_of_straps 1
}
foreach connect $pdn(connects) {
  add_pdn_connect -grid core_grid {*}$connect
}

# ==============================================================
# Macro grids
# ==============================================================
foreach {name options connects} $pdn(macro_grids) {
  define_pdn_grid -name $name -voltage_domains CORE -macro {*}$options
  if {[info exists pdn(macro_straps)] && [dict exists $pdn(macro_straps) $name]} {
    foreach strap [dict get $pdn(macro_straps) $name] {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
    }
  }
  foreach connect $connects {
    add_pdn_connect -grid $name {*}$connect
  }
}

# The level's own straps stay off the column of hardened blocks, whose
# pin edge the block's signals reach on the strap layers and whose own
# straps join the level's from above. The straps of the horizontal layer
# still cross the channels between the blocks, which ties the column's
# top straps to the rest of the grid, but keep a margin from each block,
# where their vias came too close to the block's own (r11). These
# keep-outs hold the straps alone and go once the grid stands.
set keepouts {}
if {[info exists pdn(strap_keepout)]} {
  lassign $pdn(strap_keepout) master width margin column_layers block_layers
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set blocks [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    $inst getBBox
  }]
  if {[llength $blocks]} {
    set reach [expr {round($width * $dbu)}]
    set apart [expr {round($margin * $dbu)}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $blocks {$box xMin}]] - $reach}]
    set x1 [tcl::mathfunc::max {*}[lmap box $blocks {$box xMax}]]
    foreach layer $column_layers {
      lappend keepouts [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        $x0 [$die yMin] $x1 [$die yMax]]
    }
    foreach box $blocks {
      foreach layer $block_layers {
        lappend keepouts [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
          [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $apart}] [$die xMax] [expr {[$box yMax] + $apart}]]
      }
    }
  }
}

# The lower layers' shapes stop short of the die's east edge, where the
# column stands flush and the supply pins are the top layer's alone
if {[info exists pdn(east_keepout)]} {
  lassign $pdn(east_keepout) width layers
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  foreach layer $layers {
    lappend keepouts [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr {[$die xMax] - round($width * $dbu)}] [$die yMin] [$die xMax] [$die yMax]]
  }
}

# ==============================================================
# Column straps
# ==============================================================
# One supply pair of the top layer runs over the middle of an SRAM
# column, as long as the column, so that the M6 straps over it reach a
# supply pin within half the column's width. The pair is a core stripe
# of its own, cut to the column's height by keep-outs north and south.
# The column is found by its instances' names.
if {[info exists pdn(column_straps)]} {
  lassign $pdn(column_straps) pattern layer width spacing
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set column [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    $inst getBBox
  }]
  if {![llength $column]} {
    error "pdn: no instance matches $pattern for the column straps"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $column {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $column {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $column {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $column {$box yMax}]]
  set pair [expr {round((2 * $width + $spacing) * $dbu)}]
  set west [expr {($x0 + $x1 - $pair) / 2}]
  set offset [expr {($west - [$core xMin]) / double($dbu) + $width / 2.0}]
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
    -pitch [expr {2 * ($width + $spacing)}] -offset $offset -number_of_straps 1
  set reach [expr {round($width * $dbu)}]

  # The keep-outs would cut a strap of the regular pattern that fell
  # inside them
  foreach strap $pdn(straps) {
    lassign $strap strap_layer strap_width strap_spacing strap_pitch strap_offset
    if {$strap_layer ne $layer} { continue }
    set step [expr {round($strap_pitch * $dbu)}]
    set first [expr {[$core xMin] + round($strap_offset * $dbu)}]
    for {set centre $first} {$centre < [$die xMax]} {incr centre $step} {
      foreach net_centre [list $centre [expr {$centre + round(($strap_width + $strap_spacing) * $dbu)}]] {
        if {$net_centre > $west - 2 * $reach && $net_centre < $west + $pair + 2 * $reach} {
          error "pdn: the column straps over $pattern meet the $layer strap at [expr {$net_centre / double($dbu)}] um"
        }
      }
    }
  }

  set supply_layer [[ord::get_db_tech] findLayer $layer]
  lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $supply_layer \
    [expr {$west - $reach}] [$die yMin] [expr {$west + $pair + $reach}] $y0]
  lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $supply_layer \
    [expr {$west - $reach}] $y1 [expr {$west + $pair + $reach}] [$die yMax]]
}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_supplies pdn

stage_hook pdn
save_stage 2_pdn
