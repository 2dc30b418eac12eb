.. ==============================================================
.. r36_release_run.rst  the three misses of r35 and a whole recorded sign-off run
.. ==============================================================

r36 The three misses of r35, and a whole sign-off run with the record
=====================================================================

Run r35 left three misses on the top: ``s2m_drs_ready`` without a port
buffer (electrical), a static drop of 2.0549% against 2% at a read-data
SRAM (ir), and flat shift hold at FF 0.7 ps short at ``mc7_req_refuse`` on
the sign-off command's extraction. Run r36 changed the flow at the cause of
each, rebuilt both levels (``THREADS=8`` throughout, 15 cores, 47 GB and
32 GB of swap), checked the layout with the sign-off command's slack and
electrical classes and with the project's own checks, and then ran
``make signoff`` with ``--record`` on the committed layout.

Changes
-------

Commits eeab00e, 642b21f and ab5c16a (the flow), b881832 (the place-and-route
tool's hook of the drop estimate), d72441e (the pending list and make's
options for the sign-off runs).

- Port buffers. The setup repair after the top's clock tree
  (``repair_timing`` in ``flow/top_cts.tcl``, which removed 7,320 buffers in
  r35) took out ``rebuffer18844``, the one cell that ``s2m_drs_ready`` met:
  a placement repair buffer that the stitch's port buffering counted as the
  port's own, so nothing marked it. The stitch of each level now keeps every
  cell on a port's net that the port buffering did not put there itself
  (``keep_port_buffers`` in ``flow/common.tcl``; 172 cells at the top, 2 in
  the partition) and stops on a bare port. The routed ECO stage first buffers
  any port that meets a cell other than a buffer or a hold buffer, and lists
  each buffer it adds in ``reports/5_5_eco.txt``. On the r35 routed top it
  found ``s2m_drs_ready`` and routed its buffer with no router marker; on
  r36 it finds no port at the top and one in the partition, the output
  ``mc_req_id[1]``, which a repair inverter drives.
- Views in the top's repair. The sessions from the clock tree on (tree,
  global route, detailed route, ECO, final report) read each corner's
  partition view; they read the slow view in the fast scenes up to r35.
  The timed stages of the top now also depend on all three views.
- Controller inputs. ``mc_req_refuse`` takes the 35 ps of extra hold that
  ``mc_rsp_*`` have, derived in the integration notes (section 8.3): 24.9 ps
  that the input delay's reference leaves without common-path credit, plus
  10 ps for the extraction and flat-against-view differences.
- Grid. The reorder buffer's read-data SRAMs, found by their instance names,
  get M5 straps of their own (as the write-line SRAMs since r29) and an M7
  pair over the middle of their column, which the port strip of r33 moved
  3.24 um west and out from under the regular pair at 67.88 um.
- Root mux. The tree stage places the ``clk_core`` root mux beside its port,
  and repairs the case-held select net that the move stretches.
- Hold margin. Repair on the routed wires of the top keeps 20 ps of hold
  (10 ps before).

How the layout was reached
--------------------------

The layout took four builds of both levels, each from synthesis (14 to
25 minutes each on this machine).

r36a, the first three changes and the grid, with every cell on a port's
net kept. Placement put the root mux (an OA222x2) at (8.8, 419.0) um, 45 um
north of the ``clk_core`` port at the die's middle, where r35 had it at
(4.6, 374.0) um. The top's tree came 37.1 ps later before its delay cells
(395.0 against 357.9 ps at the tree) and the partition pins 18.7 ps later
(562.8 against 544.1 ps target), and the final mean leaf stood at 574.7 ps
at SS against 538.2 ps in r35. Keeping every port cell also kept the port
strip's 4,504 BUFx3 cells at their first size, which r35's repair had made
hold buffers; the flow's drop estimate read 14.5 mV at the strip's south
end, against 6.1 mV on r35.

r36b, commit eeab00e: the root mux placed beside its port, the port
buffering's own cells left to repair. ``signoff run --only slack,electrical``
on this layout (22 min for the top) found two misses that the flow's reports
did not show: 336 ps of slew at SS (320 ps allowed) at the B1 pins of both
clock muxes, on their shared select net, which is held by case analysis and
was stretched by the move; and hold at FF 3.5 ps short through the
partition's view at seven ends into ``u_chan_5/dsp_tag[*]`` in both modes,
which the flow's extraction held at its 10 ps. ``port_buffers`` passed. The
partition passed both classes (hold +5.3 ps).

r36c, commit 642b21f: the select net repaired after the move (7 slew and
22 long-wire faults, 59 buffers) and 20 ps of hold on the routed wires. A
whole ``make signoff`` started at 21:51:12 UTC and was stopped at 22:10,
when the partition's run ended SIGNOFF FAIL on parasitics (and with it
power, ir and record): the ECO buffer on ``mc_req_id[1]`` was named after
the port, and the bus brackets in its name read differently in the netlist
and in the extracted parasitics, so its two nets had none.

r36, commit ab5c16a: ECO buffers and nets take plain names. The rebuild gave
the same figures as r36c in every line of both levels' final reports, and
``signoff run --only parasitics`` on the partition passed. A first start of
the whole run with ``--record --release`` at 22:29 ended at once: the
command takes the record in a run of its own.

Results of the layout
---------------------

Figures of the flow's final reports and of the project's checks on the
flow's extraction (r36).

==========================================  ===============  ===============
Figure                                      r35              r36
==========================================  ===============  ===============
Partition cells, utilization (flow)         26,610, 58.2%    26,552, 58.2%
Top cells (flow), utilization               80,505, 59.8%    87,348, 60.1%
Top hold buffers                            6,260            14,616
Flow setup, every scene                     0.0 ps           0.0 ps
Flow hold at the top, func SS / FF          +13.5 / +10.0    +33.2 / +20.1
Router violations, both levels              0                0
Global route, congestion markers (top)      36               61
Flat clk_core insertion, SS                 573.9 ps         581.4 ps
Flat clk_core skew / clk_ch skew            56.1 / 9.5 ps    52.8 / 17.9 ps
Top's mean leaf against the partitions',    +0.3 / -16.7 ps  +7.9 / -14.5 ps
SS / FF (flat)
Flat hold, func SS / FF                     +16.0 / +2.0     +15.5 / +6.1
Flat hold, shift SS / FF                    n/a / +1.1       +21.8 / +6.1
Drop estimate, read-data SRAMs (worst)      17.4 mV          11.6 mV
Drop estimate, worst SRAM                   17.4 mV (ROB)    16.8 mV
                                                             (write-line
                                                             slice 4)
==========================================  ===============  ===============

The drop estimate is ``make ir-estimate-mrt_top`` (``flow/ir_estimate.tcl``),
the flow's own analysis with each SRAM at the power that the sign-off
analysis took in r29 and the cells at the timer's default activity; on the
r35 layout it read 17.4 mV where the sign-off command read 14.4 mV. It
compares layouts and judges nothing. Write-line slice 4 reads 16.8 mV on
both layouts: its M5 straps cross four VDD M6 straps where the other
slices cross five, by the phase of the 5.4 um pitch at its height.

The whole run
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 1797cfa in the
working checkout, whose ``build/`` held the layout of that commit, so no
stage of the flow ran again; it started at 22:39:12 UTC. The partition's
run took 575 s and the top's started at 22:49:40.

Job times of the partition, seconds from its start: design 1, placement
15, size 29, structure 31, grid 32, crossings 60, electrical 92,
parasitics 92, corners 92, slack 93, lvs 100, routing 111, equiv 149,
bench 268, rtl 345, coverage 388, drc 439, gatesim 445, constrained 517,
clocks 517, exceptions 517, sdc 518, mutants 531, power 539, ir 575.

Job times of the top, seconds from its start: design 2, size 58,
structure 67, bench 118, equiv 180, rtl 189, coverage 207, placement 232,
crossings 234, gatesim 351, grid 642, mutants 1491, drc 1582, parasitics
1935, electrical 1941, slack 1948, corners 1954, lvs 2064, power 2272,
clocks 9628, exceptions 9628, constrained 9628, sdc 9636, ir 9902,
macros 10234, routing 10689. The audits of the constraints in both modes
took most of the time from 2272 to 9628 s, on one core each, the shift
one about 55 minutes. The top's run ended at about 01:47:50 UTC (2 h 58
min), and the whole ``make signoff`` with the project's checks at
01:50:33 UTC (3 h 11 min, exit 2 for the top's verdict).

Verdicts::

    SIGNOFF PASS mrt_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mrt_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run wrote its figures to ``runs/signoff.csv`` (setup 0,
hold +5.3 ps, 8.26 mW, drop 1.662 mV or 0.2374%). Its mutants keep
survivors 92 and 95 (``err_valid`` and ``cpl_valid`` with ``~scan_mode``
stuck at 1), the top's 24 (the return grants' round robin), 90 and 103
(``grant_write_q`` of partitions 6 and 5 in the clk_core to clk_ch
crossing).

Deciding lines of the top::

    FAIL  electrical   11 of 13 items passed, 1941 s
            fail slew/func/SS: 3 pins over; worst _042729_/B1 0.3461 ns (at most 0.32), _042728_/B1 0.344 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _042729_/B1 0.3461 ns (at most 0.32), _042728_/B1 0.344 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 1948 s

The third pin is ``rebuffer18220/Y`` (344.0 ps), the driver of the select
net that the root clock mux ``_042729_`` and the management clock mux
``_042728_`` share. It stands at (17.1, 436.1) um beside the management
mux, 80 um from the root mux, which r36 placed beside the ``clk_core``
port. It was a BUFx3 at the stitch and an HB1xp67 from the clock tree
stage on: that stage's repair of case-held nets ran before the resizing
of its timing repair, and the net, held by case analysis in both modes,
has no path that a timing repair would keep. ``port_buffers`` passes, and
the slack check passes in both modes at every corner, hold included.

The top's other checks pass, among them::

    PASS  ir           2 of 2 items passed, 9902 s
            drop/VDD: 1.7821 % (at most 2), 12.5 mV at hold86163 (176.742, 4.05)
            drop/VSS: 1.2661 % (at most 2), 8.86 mV at u_req_path.u_wline_buffer.g_slice[4].u_sram.u_macro (47.764, 387.888)
    PASS  mutants      all 29 of 30 caught, control 18 of 20 caught
    PASS  clocks       13 of 13 items passed, 9628 s
    PASS  routing      5 of 5 items passed, 10689 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared

The drop moved from a read-data SRAM (14.4 mV in r35) to a hold buffer at
the port strip's south end, the place where the flow's estimate of r36a,
with the strip's buffers kept at their first size, had read 14.5 mV. The record's top
figures come from this run, whose verdict is FAIL on electrical alone;
they are committed so that the next run's record check compares against
this layout, and are renewed by the next run with ``--record``.

The project's checks on the sign-off command's extraction all pass: flat
timing setup 0.0 ps and hold +9.7 / +4.8 ps in func and +19.5 / +5.2 ps in
shift at SS / FF (r35: -0.7 ps in shift at FF); flat clocks, clk_core
insertion 579.5 ps and skew 46.2 ps, clk_ch 610.0 ps, skew 20.0 ps and
spread 15.1 ps; the summed drop, worst 12.475 mV at the top's cells
(1.782% of 0.7 V, limit 18.9 mV); the scan shift of both levels; the
four-state reset and phase check (1,125 samples); the floorplan checks
(15 and 30 items); SLVT 1.4% and 5.1% alone and 2.5% over the block.

Not done: ``--release`` (the top does not pass), and the bench checks for
the mutant survivors, which stand on a branch of their own that the
release run did not include.

Pictures: ``runs/images/r36_mrt_top_routed.png``,
``r36_mrt_top_floorplan.png`` and ``r36_mrt_top_congestion.png``.
