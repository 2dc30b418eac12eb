# ==============================================================
# views_readback.tcl  hand-off LEF and Liberty read back
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS_LIST) {
  read_lef $lef
}
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}

# Every abstract gives a block with its pins
set failed 0
foreach cell $::env(READBACK_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    puts "FAIL readback: no LEF macro $cell"
    incr failed
    continue
  }
  puts [format "lef %-10s %8.2f x %8.2f um, %d pins" $cell \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
}

# Every Liberty view holds the block as one cell, with its pins
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
  set cell [file rootname [file tail $lib]]
  regsub {_(slow|typical|fast)$} $cell "" cell
  set lib_cells [get_lib_cells -quiet */$cell]
  if {![llength $lib_cells]} {
    puts "FAIL readback: $lib holds no cell $cell"
    incr failed
    continue
  }
  puts [format "liberty %-28s %s, %d pins" [file tail $lib] $cell \
    [llength [get_lib_pins -of_objects [lindex $lib_cells end]]]]
}

if {$failed} {
  puts "FAIL readback: $failed views"
  exit 1
}
puts "PASS readback"
