# ==============================================================
# picture.tcl  PNG of a placed level from its DEF
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS_LIST) $::env(MACRO_LEFS_LIST)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; supply wires, taps and end caps hidden
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options [file normalize $::env(PICTURE_PNG)]
