# ==============================================================
# scan_swap.tcl  scan-ready flops in place of the plain ones
# ==============================================================

source flow/common.tcl

read_db $level_dir/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================
# Scan enable net
# ==============================================================
set enable_port [$block findBTerm $scan(enable)]
if {$enable_port eq "NULL"} {
  error "scan: the design has no port $scan(enable)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan(enable)]
  $enable_port connect $enable_net
}

# ==============================================================
# Swap
# ==============================================================
# Each flop is rebuilt on its scan twin with the same name and nets.
# Until the chains are stitched by location, the scan input takes the
# data input's net, so the flop does the same in either mode.
foreach {plain scanned} $scan(swap) {
  set twin($plain) [$db findMaster $scanned]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $scan(keep) {
    if {[string match $pattern $name]} { set keep 1 }
  }
  if {$keep} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} { continue }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin($master_name) $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
global_connect
check_supplies scan

set report [open $level_dir/reports/3_scan.txt w]
puts $report "scan flops: $swapped"
puts $report "flops outside the chains: [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

stage_hook scan
save_stage 3_scan
