# ==============================================================
# netlist.tcl  gate netlist of one saved layout stage
# ==============================================================

source flow/common.tcl

set stage   $::env(NETLIST_STAGE)
set netlist $::env(NETLIST_OUT)

read_db $level_dir/$stage.odb

# Taps have no logic view, so they are left out
write_verilog -remove_cells [list $taps(cell)] $netlist

# ==============================================================
# Copy without some output ports
# ==============================================================
# The ports go and their nets stay as wires, so a port that the
# comparison with the RTL leaves out (the scan outputs) is still driven.
set copy  $::env(NETLIST_COPY_OUT)
set ports $::env(NETLIST_COPY_DROP)

set dropped 0
foreach port [[ord::get_db_block] getBTerms] {
  foreach pattern $ports {
    if {[string match $pattern [$port getName]]} {
      odb::dbBTerm_destroy $port
      incr dropped
      break
    }
  }
}
if {$dropped == 0} {
  error "netlist: no port matches $ports"
}
write_verilog -remove_cells [list $taps(cell)] $copy
