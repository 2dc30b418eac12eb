.. ==============================================================
.. README.rst  table of the runs of Altona-MRT
.. ==============================================================

Runs
====

Each run that decided something has a record in this folder. Timing is at
the SS corner at 1.0 GHz unless a corner is named, and hold before the clock
tree is with ideal clocks. ``signoff.csv`` holds the figures that the
sign-off command recorded for its own record check.

The runs are listed below.

=====  =========  ================  =========  ==========  ===========  ========  =====  ===========
Run    Level      Stage reached     WNS (ps)   TNS (ps)    Hold (ps)    Overflow  DRC    Area (um2)
=====  =========  ================  =========  ==========  ===========  ========  =====  ===========
r01    mrt_chan   synthesis         n/a        n/a         n/a          n/a       n/a    3,326.8
r02    mrt_chan   placement         0.0        0           -9.9 ideal   n/a       n/a    3,991.4
r02    mrt_top    placement         -93.9      -2,597.5    -9.9 ideal   n/a       n/a    71,805.1
r03    mrt_top    placement         0.0        0           -9.9 ideal   n/a       n/a    73,080.1
r04    mrt_chan   GDS and views     0.0        0           +15.6, FF    0         0      4,385.4
                                                           +4.1
r05    both       bench on RTL      n/a        n/a         n/a          n/a       n/a    n/a
r06    mrt_chan   full sign-off     0.0        0           +4.7 worst   0         0      4,354.2
r07    both       mutant check      n/a        n/a         n/a          n/a       n/a    n/a
r08    mrt_top    clock tree        0.0        0           -45.6        n/a       n/a    74,177.0
r08    mrt_top    global route      -41.9      -99.2       -1,052.1     12% over  n/a    74,674.1
r09    both       bench, mutants    n/a        n/a         n/a          n/a       n/a    n/a
r10    mrt_chan   GDS and views     0.0        0           +5.9, FF     0         0      4,367.7
r11    mrt_top    detailed route    n/a        n/a         n/a          0         42     n/a
r12    mrt_chan   full sign-off     0.0        0           +1.4 worst   0         0      4,402.3
r12    mrt_top    GDS, sign-off     -167.1     n/a         -110.3       36 cells  2      80,522.2
                  in part
r13    mrt_top    GDS               0.0        0           +10.6, FF    n/a       0      80,690.5
r14    mrt_top    GDS, netlist      0.0        0           +10.6, FF    n/a       0      80,522.2
                  checks
r15    both       view analysis     n/a        n/a         n/a          n/a       n/a    n/a
r16    mrt_top    clock tree        0.0        0           +10.0, FF    n/a       n/a    79,000.8
r17    mrt_chan   abstract only     n/a        n/a         n/a          n/a       n/a    n/a
r18    mrt_top    GDS               0.0        0           +10.9, FF    n/a       0      80,707.2
r19    mrt_top    GDS               0.0        0           +10.6, FF    n/a       0      80,708.3
r20    mrt_top    GDS               0.0        0           +10.7, FF    n/a       0      80,541.4
r21    both       sign-off, cut     0.0        0           +6.8, FF     n/a       0      not kept
                  off
r22    mrt_top    GDS               0.0        0           +10.2, FF    n/a       0      81,085.2
r23    mrt_top    GDS               0.0        0           +10.3, FF    n/a       0      81,334.6
r24    mrt_top    GDS               0.0        0           +10.2, FF    n/a       0      81,164.8
r25    both       release run,      0.0        0           -37.2, FF    64 cells  0      81,164.8
                  sign-off                                              one over
r27    mrt_top    sign-off timing   n/a        n/a         n/a          n/a       n/a    81,164.8
                  jobs
r28    mrt_top    GDS, sign-off     0.0        0           +10.2, FF    n/a       0      80,649.7
                  routing
r29    mrt_top    GDS, sign-off ir  0.0        0           n/a          n/a       0      81,164.8
r30    both       flat checks on    0.0        0           +0.5, FF     n/a       n/a    n/a
                  sign-off
                  parasitics
r31    mrt_top    hold buffer       n/a        n/a         n/a          n/a       n/a    81,164.8
                  analysis
r32    mrt_chan   GDS and views     0.0        0           +6.0 worst   n/a       0      4,397.9
r33    mrt_top    GDS               0.0        0           +8.8, FF     n/a       0      79,522.0
r34a   mrt_top    GDS, sign-off     0.0        0           +10.0, FF    n/a       0      79,625.1
                  in part
r34    both       GDS and views,    0.0        0           +10.0, FF;   43 edges  0      79,669.7
                  flat checks                              flat +1.6    over
r35    both       GDS, views,       0.0        0           +10.0, FF;   36 edges  0      79,372.4
                  whole sign-off                           flat -0.7    over
r36    both       GDS, views,       0.0        0           +20.1, FF;   61 edges  0      79,734.4
                  whole sign-off                           flat +6.1    over
                  with the record
r37    both       GDS, views,       0.0        0           +20.0, FF;   n/a       0      not kept
                  whole sign-off                           flat +6.1
                  cut off
r38    both       GDS, views,       0.0        0           +18.6, FF;   43 edges  0      79,855.7
                  whole sign-off                           flat +5.4    over
                  with the record
r39    both       GDS, views,       0.0        0           +19.9, FF;   59 edges  0      80,005.1
                  partition's                              flat +6.1    over
                  sign-off, top's
                  cut off
=====  =========  ================  =========  ==========  ===========  ========  =====  ===========

The area is the cell area that the run reports, macros and partitions
included at the top. The DRC counts of r04, r10, r11, r13, r14 and r28 are
the router's, and those of r06 and r12 the sign-off deck's count of markers
in rules beyond a stock block's; the sign-off routing check of r28 passed.
The top's WNS and hold of r12 are the sign-off command's at SS, read
through the partition's timing view; those of r13 and r14 are the flow's
own, as are those of r18 to r24 and r28. r25 gives the sign-off
command's worst hold at the top, read through the partition's view in shift
by the run of r24 on the same layout, since r25's top run was cut off (the
partition's own is +1.4 ps), the global route's cells over capacity and the
top's area. r30 gives the worst flat hold on the sign-off command's
extraction of both levels, on a rebuild of the release layout (commit
0ce8306). The layout of r37 was not kept past its run, and its global
route overflow and area were not read. r39 gives the worst flat hold on
the flow's extraction, since the top's sign-off run, whose extraction the
flat check reads, was cut off.

The records are the following.

* ``r01_synth_queue_depth.rst``: first synthesis and the queue depth
* ``r02_place_first.rst``: first placement of both levels
* ``r03_top_spine.rst``: top timing closed at placement
* ``r04_chan_routed.rst``: partition routed, GDS and views
* ``r05_bench.rst``: the twelve bench runs on the RTL
* ``r06_chan_signoff.rst``: full sign-off of the partition
* ``r07_mutants.rst``: mutant survivors answered by the bench
* ``r08_top_tree.rst``: top scan, clock tree and first global route
* ``r09_bench_latency_mutants.rst``: latency measuring points and mutant
  survivors
* ``r10_chan_pins_hold.rst``: partition pin bands, hold budgets and outline
* ``r11_top_route.rst``: top routed through the partition column
* ``r12_both_routed.rst``: both levels routed, sign-off and own checks
* ``r13_top_root_path.rst``: root path of the top's clock, attempt
* ``r14_top_rebuilt.rst``: top rebuilt on the present flow, netlist checks
* ``r15_partition_view.rst``: the partition's timing view against its own timing
* ``r16_top_scan_order.rst``: top chains enter the partitions first
* ``r17_partition_pin_cuts.rst``: partition cuts shown in its abstract
* ``r18_top_trunk_repeaters.rst``: partition trunk with buffer repeaters
* ``r19_top_trunk_inverters.rst``: partition trunk of inverters
* ``r20_top_clock_balance.rst``: top clock balanced for the routed partitions
* ``r21_release_attempt.rst``: whole sign-off from a clean clone, cut off
* ``r22_top_exit_lockups.rst``: exit lockups, flat hold at the controller and
  link ports
* ``r23_r24_flat_ports.rst``: flat timing of the controller and link ports
* ``r25_release.rst``: the release run of release 1.0
* ``r27_signoff_speed.rst``: the top's sign-off timing jobs and the
  controller-port multicycles
* ``r28_west_pin_eol.rst``: partition wires along a pin's track joined
  to the pin in the abstract
* ``r29_sram_column_grid.rst``: supply grid of the write-line SRAM column
* ``r30_flat_signoff_parasitics.rst``: flat checks on the sign-off
  command's extraction
* ``r31_hold_groups.rst``: the top's hold buffers by group, need and
  repair pass
* ``r32_partition_test_clock_delay.rst``: the partition's test clock delayed
  as the divider, one view for both modes
* ``r33_top_port_strip.rst``: controller port strip, port buffers, SRAM leaf
  copies and hold repair
* ``r34_top_balance_hold.rst``: clock balance and hold margins with the strip
* ``r35_release_run.rst``: port buffer on clk_scan, trunk allowance 38 ps, whole sign-off run (top FAIL: electrical, ir)
* ``r36_release_run.rst``: port buffers kept, per-corner views in the top's
  repair, read-data SRAM grid, root mux at its port; whole sign-off run
  with the record
* ``r37_replay_phase.rst``: the controller port's replay in both clk_ch
  phases, west hold budgets from the top's leaves at FF, the root mux's
  select nets; whole sign-off run cut off
* ``r38_west_budgets.rst``: west hold budgets with margin in both modes;
  whole sign-off run with the record
* ``r39_replay_gaps.rst``: later replay gaps from a pseudo-random bit, link
  outputs held by the core reset synchronizer, west input budget -25 ps;
  whole sign-off run with the record
