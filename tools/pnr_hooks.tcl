# ==============================================================
# pnr_hooks.tcl  laypnr settings that the stages call by name
# ==============================================================

# Each stage ends on the checks that its result can already pass: the
# grid with cells on it waits for legal places; hold, slew and the
# clock's pulse checks wait for the clock tree; timed ends are judged by
# the flow's own endpoint check.
proc pnr_hook_floorplan {} {
  check_run clocked
}

proc pnr_hook_pdn {} {
  check_run power_grid
}

proc pnr_hook_scan {} {
  check_run power_grid
}

# Effort of the optimizing steps, the same in every stage so runs repeat
proc pnr_hook_gplace {} {
  set_effort normal
  check_run clocked
}

proc pnr_hook_dplace {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_stitch {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_cts {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

proc pnr_hook_groute {} {
  set_effort normal
  check_run {placement power_grid clocked}
}

# The router holds no step for the technology's density rules on M5 and
# the pad layer, and says so; density is the layout deck's to judge. The
# kit has no antenna rules, which the repair on routed wires reports.
proc pnr_hook_droute {} {
  set_effort normal
  check_run -allow {DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations}
}

proc pnr_hook_final {} {
  check_run -allow {DRT-9890 ANT-9700} {placement power_grid clocked routed route_violations}
}

# Exact shapes within 1.5 um of the block's edge, where the level above
# reaches its pins, and the inside closed
proc pnr_abstract_options {} {
  return {-bloat_factor 0 -edge_detail 1.5}
}

# The project's flat checks judge their own figures and end the run by
# them. Linked flat, the partitions' pins are hierarchical, so the top's
# exceptions that end at them (written for the partition's timing view)
# match no path and are dropped with STA-3440.
proc pnr_hook_flat {} {
  check_run -allow {{STA-3440:no path can end at 'u_chan_}} {}
}
