# ==============================================================
# synth.tcl  synthesis of one level to a gate netlist
# ==============================================================

# Words from the flow's make include, by environment
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set sdc_dir    $::env(SYNTH_SDC_DIR)
set cell_libs  $::env(SYNTH_CELL_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)
set dont_use   $::env(SYNTH_DONT_USE)
set boxes      $::env(SYNTH_BLACKBOXES)

set_thread_count $::env(THREADS)

# ==============================================================
# Libraries
# ==============================================================
# Cell libraries first, since the first sets the time unit (ps)
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use $dont_use

# ==============================================================
# Design rules and register policy
# ==============================================================
# Registers keep the value of the source and stay one for one, so the
# sign-off comparison with the RTL pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# ==============================================================
# Constraints and build
# ==============================================================
read_sdc -read_dir $sdc_dir $sdc


synthesize -stages $out_dir/stages

# ==============================================================
# Results
# ==============================================================
report_results           > $out_dir/reports/synth_results.txt
report_cell_usage -flat  > $out_dir/reports/synth_cells.txt
report_design_area       > $out_dir/reports/synth_area.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_self_check        > $out_dir/reports/synth_self_check.txt

write_register_record -flat $out_dir/synth.registers.tsv
write_netlist -flat $out_dir/synth.v
