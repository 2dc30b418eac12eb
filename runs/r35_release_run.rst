.. ==============================================================
.. r35_release_run.rst  clk_scan port buffer, trunk allowance, whole sign-off run
.. ==============================================================

r35 The two misses of r34, and a whole sign-off run of both levels
==================================================================

Run r35 took the two misses that r34 left before any sign-off run, rebuilt
both levels from synthesis on a new machine (15 cores, 47 GB, 32 GB of
swap), one thread count for every stage (``THREADS=8``), and then ran
``make signoff`` on the committed layout. The partition's inputs are those
of r34 (commit 7d969ac); only the top's settings changed.

Changes
-------

- ``clk_scan`` meets a BUFx4 of the top beside the root clock mux, as
  ``clk_core`` has since r33 (``flow/top_cts.tcl``). It is inserted once
  the management mux's test inputs are back on the port's net, so the one
  buffer drives both test inputs and both shift trees start one buffer
  later alike. The floorplan check holds both clock ports to one buffer
  alone, and fails on ``tests/cases/floorplan_clock_port_bare.def``.
- ``clock(trunk_allowance)`` 60 to 38 ps, from the difference between the
  tree's estimate and the routed layout on the settings of r34. A first
  build with 45 ps (r35a, the mean of the levels at which r34a and r34
  would have stood even) gave the same nine delay cells as r34, since one
  delay cell is about 24 ps at the tree; its routed figures gave the
  measure used:

  ============================  ===========  ===========  ==========
  clk_core leaves, SS           Tree         Routed       Difference
  ============================  ===========  ===========  ==========
  Partitions, mean              506.1 ps     540.6 ps     +34.5 ps
  Top, mean                     562.8 ps     561.2 ps     -1.6 ps
  ============================  ===========  ===========  ==========

  The top is level with the partitions once routed where it is aimed
  36.1 ps after their tree estimate; r34's flat check read the partitions
  at 543.3 ps, 38.8 ps in all. At 38 ps the top takes eight delay cells
  and stands at 538.7 ps at the tree.

Results of the layout
---------------------

Figures of the flow's final reports and of the project's checks on the
routed databases of r35 (commit de35963 for the layout, 17aa042 for the
checks).

==========================================  ===============  ===============
Figure                                      r34              r35
==========================================  ===============  ===============
Partition cells, utilization (flow)         58.2%            26,610, 58.2%
Top hold buffers                            6,695            6,260
Top cells and taps                          98,932           97,470
Flow setup, every scene                     0.0 ps           0.0 ps
Flow hold, func SS / FF                     +12.7 / +10.0    +13.5 / +10.0
Router violations                           0                0
Global route, congestion markers            43               36
Top's mean leaf against the partitions',    +18.3 / -5.7 ps  +0.3 / -16.7 ps
SS / FF (flat)
Flat clk_core insertion, skew (SS)          602.2, 68.8 ps   573.9, 56.1 ps
Flat clk_ch insertion, skew, spread (SS)    598.2, 13.4,     591.2, 9.5,
                                            8.7 ps           4.8 ps
clk_mgmt leaves, mean (SS)                  537.8 ps         509.8 ps
Flat setup, every run                       0.0 ps           0.0 ps
Flat hold, func FF / shift FF               +3.0 / +1.6 ps   +3.5 / +1.1 ps
Clock slew at TT, worst clock pin, top /    not run          46.3 / 51.6 ps,
partition (flow's extraction)                                none over 60
Floorplan check, top / partition            PASS / PASS      PASS (30) /
                                                             PASS (15)
SLVT share, partition / whole block         1.6% / 3.7%      1.6% / 3.7%
==========================================  ===============  ===============

The flat figures are ``make check-flat-timing check-clocks`` on the flow's
extraction; the flat clock check passes (clk_core 573.9 ps against 600 ps,
clk_ch 591.2 ps against 710 ps). At FF the top's mean leaf stands 16.7 ps
before the partitions' (317.2 against 333.9 ps on average), where r34
stood 5.7 ps before: one delay cell fewer is 24 ps at SS and about 14 ps
at FF, so the balance at FF moves by more than the cells' share of the
SS move. Flat hold at FF holds in both modes, worst at the refusal input
``mc1_req_refuse`` (+1.1 ps in shift). The clk_mgmt tree took four delay
cells instead of five and stands 28.4 ps before clk_core at SS.

The partition's layout is that of r34 rebuilt (same settings and inputs;
the same 58.2% and the same clock figures).

The top's repair and the shift mode
-----------------------------------

The integration notes (section 8.3) take the controller response input's
hold path apart at FF in shift and give the cause for which the top's
repair missed it in r34a: the repair sessions from the clock tree on read
the partition's slow view in the fast scenes. ``mc7_rsp_id[3]`` reads
+25.9 ps flat and +26.9 ps through the fast view, and +94.1 ps through
the slow view at FF, as the repair sees it. This is the first change of
the next layout run and is not built in r35.

The sign-off run
----------------

A first start at 06:59 UTC on commit 17aa042 was ended by a stop of the
machine while the top's checks ran (the partition had given SIGNOFF PASS).
The layout was then rebuilt on a fresh machine from commit 1e60040 (the
same flow inputs), and ``make signoff THREADS=8`` ran from 11:56:45 to
14:44:15 UTC (exit 2): the flow of both levels to GDS and views 14 min
(every clock and slack line of the final reports equal to the first build,
81,657 top cells), the partition's sign-off run 12:11:04 to 12:19:25, the
top's from 12:19:41 (2 h 19 min), then the project's checks.

Job times of the top, seconds from its start: design 1, size 50, structure
56, bench 100, equiv 156, rtl 158, coverage 179, gatesim 340, grid 849,
crossings 896, placement 1137, mutants 1272, power 1290, drc 1889, lvs
1926, parasitics 2182, electrical 2183, slack 2184, corners 2184,
exceptions 7737, clocks 7737, constrained 7738, sdc 7741, macros 7928, ir
8183, routing 8472. The functional audit of the constraints at SS took
43 min and the shift one about as long, on one core each. The partition's:
placement 16, crossings 51, slack 80, lvs 84, routing 149, bench 224,
drc 306, gatesim 421, mutants 438, clocks 463, power 471, ir 500.

Verdicts::

    SIGNOFF PASS mrt_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mrt_top (not signed off): 24 passed; failed: routing, slack, clocks; open: ir, electrical, record

    FAIL  slack     54 of 55 items passed: nothing fails under the pending row mrt_top:slack: remove the row
    FAIL  clocks    13 of 14 items passed: nothing fails under the pending row mrt_top:clocks: remove the row
    FAIL  routing   5 of 6 items passed: nothing fails under the pending row mrt_top:routing: remove the row
    OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: s2m_drs_ready
    OPEN  ir        fail drop/VDD: 2.0549 % (at most 2), 14.4 mV at u_rob.g_sram[2].u_low.u_macro
    OPEN  record    runs/signoff.csv has no row for mrt_top

Slack, clocks and routing pass on the layout: their failures are the
stale pending rows, which this record removes. The top's mutants keep
survivors 24, 90 and 103, the partition's 92 and 95. ``clk_scan`` passes
the electrical check with its port buffer; ``s2m_drs_ready`` lost the
repair buffer that placement gave it when the setup repair after the clock
tree took it out (at the stitch its net reached ``rebuffer18844`` alone,
from the tree on a NOR2x1 and a hold buffer). The ir drop is 0.05 points
over at a read-data SRAM of the reorder buffer.

Project checks on the sign-off extraction: flat timing passes func at SS
and FF (hold +16.0 / +2.0 ps) and shift at SS, and misses shift hold at FF
by 0.7 ps (TNS -6.6 ps) at ``mc7_req_refuse``, which read +1.1 ps on the
flow's extraction; the flat clock check passes (clk_core 576.5 ps, skew
55.9 ps; clk_ch 606.0 ps, skew 10.7 ps, spread 6.1 ps); the summed drop
over both levels passes; floorplan 15 and 30 items, SLVT 1.6% / 9.3% /
3.7% pass.

Not done: ``--record`` and ``--release`` (the top does not pass), and a
second whole run with the port buffer fix. First changes of the next
layout run: port buffers kept from the stitch on and mended in the routed
ECO; straps over the reorder buffer's SRAMs; per-corner partition views in
the top's repair; the refusal inputs' hold budget.

Pictures: ``runs/images/r35_mrt_top_routed.png``,
``r35_mrt_top_floorplan.png`` and ``r35_mrt_top_congestion.png``.
