.. ==============================================================
.. r39_replay_gaps.rst  replay gaps, link outputs after shift, west input budget
.. ==============================================================

r39 Replay gaps, link outputs after shift and the west input budget
===================================================================

Run r39 rebuilt both levels with three changes and ran the whole sign-off
of both levels on the result.

* The controller port's replay (commit 68e900e). A request's attempts went
  n, n+2, n+5, n+7 and so on, gaps of two and three cycles in turn, so they
  fell in only two phases of five. A controller that accepts in one clk_ch
  cycle of 5, 10 or 15 never took such a request: at the top, with half of
  64 reads to controller 3 accepting in cycles n mod 5 = 0, 63 DRS were
  still missing after 12,000 core cycles. The first replay stays in cycle
  n+2. A later replay is late, and waits a cycle in the park register when
  refused, when bit 0 of a 16-bit LFSR is set or when the cycle before it
  carried a late attempt, so the later gaps of two and three cycles follow
  no period.
* The link outputs after shift (commit c3bd040). The gate-level shift run of
  r38's routed top saw ``m2s_*_ready`` and ``m2s_*_credit`` rise at the
  clk_core edge after ``scan_mode`` fell with ``rst_core_n`` at 0, because
  the core reset's registered copies are scan flops and hold chain data
  until the second edge. The readies, credits and S2M valids are now also
  held at 0 by the reset synchronizer's output, which is outside the chains.
* The partition's west input hold budget (commit c8ad044). On r38's sign-off
  extraction the top's tree supported only -13.5 ps (func) and -16.5 ps
  (shift) against -10 ps. The input minimum is now -25 ps in both modes,
  and ``div_run`` takes it in the sign-off configuration as the other west
  inputs do.

Bench and models
----------------

The bench's controller model checks the new replay rule as far as the ports
show it, and each new check was seen to fail on a faulty copy of the port
(first replay at +3, no forced late behind a late attempt, a new request
beside a late attempt, a replay at +4, a replay with another address). The
starve run ends with controllers that accept in one clk_ch cycle of P, for
every P from 2 to 16 and every slot, four requests each (writes and reads),
eight pairs a round, 17 rounds.

======================================  ======================  ======================
Starve run, one-cycle-of-P part         Port of r38             Port of r39
======================================  ======================  ======================
Pairs (P, slot) with missing responses  30 (P 5, 10 and 15)     0 of 135
Core cycles, whole part                 not reached             6,024
Slowest round                           not reached             570 core cycles
Most attempts of one request            not reached             87 (P 12, slot 11)
======================================  ======================  ======================

The table gives ``make bench-sim``; the sign-off command's bench run of
the partition gave 6,196 cycles, 616 in the slowest round and 72 attempts.
All 12 bench runs pass in 19.4 s together on one core each. The latency run
keeps the retry loop at one clk_ch cycle, the request latency at 14 core
cycles and the read latency at 11, and the workload 1,000 reads, DRS and
writes in each 1,000 cycles. The Murphi models take the late flag as a free
choice at each replay that the rule does not force; ``make model`` finds no
error (``chan_port.m`` 699,576 states in 135 s, ``chan_pipe.m`` 1,437,984
states in 64 s), and each model fails with the forcing rule dropped.

Layout
------

``make views THREADS=8`` on commit c8ad044 took 32 minutes for both levels.
The routed cells and hold buffers below are counted by
``scripts/cell_kinds.py`` in the final DEF, the rest are the flow's reports.

==========================  ===================  ===================
Figure                      r38                  r39
==========================  ===================  ===================
Partition cells, routed     27,462               28,358
Partition hold buffers      3,102                3,701
Partition cell area         4,378.5 um2          4,455.4 um2
Top cells, routed           104,237              105,298
Top hold, func SS / FF      +40.2 / +18.6 ps     +28.9 / +19.9 ps
Top global route            43 edges over        59 edges over
Router violations           0                    0
==========================  ===================  ===================

The partition's global route had 292 edges over capacity and its detailed
route no violation. The -25 ps input budget added 599 hold buffers to the
partition, which raised its routed utilization to 59.2% (project's
floorplan check, against 58% with 1% either way) inside the outline that
its goal fixes at 88.56 um square.

West offsets at FF on the flow's extraction (``make check-west-offsets``,
worst of the eight partitions, leaf taken midway):

======  ======  ==========  =========================================
Mode    Side    Budget      Supported, worst
======  ======  ==========  =========================================
func    input   -25 ps      5.4 ps, u_chan_7 ``wd_valid``
func    output  -20 ps      -8.2 ps, u_chan_0 ``scan_out[1]``
shift   input   -25 ps      2.5 ps, u_chan_7 ``wd_valid``
shift   output  -20 ps      -5.3 ps, u_chan_0 ``scan_out[1]``
======  ======  ==========  =========================================

The whole run
-------------

The partition's run (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on
commit c8ad044, from 22:39 UTC) gave SIGNOFF PASS with 27 checks passed:
hold +5.5 ps at FF and setup slack 0, power 8.61 mW on the workload at TT,
static drop 0.2913% (2.04 mV) on VDD and 0.2579% on VSS, coverage 100% of
lines and branches, mutants 30 of 30 and control 17 of 20 (survivors 93,
97 and 108). Its bench runs took 41 s together there, with the flow's west
check running beside it; the command notes that over 40 s slows its
gate-level and mutant runs.

The top's first run in the same command reached its gate-level runs and
failed one item: the shift run now passes, and the command fails a pending
row under which nothing fails (``nothing fails under the pending row
mrt_top:gatesim:final/test=shift: remove the row``). The run was stopped
after 50 minutes, both rows of ``signoff/pending`` were removed (commit
a6d5253), and the top's run was started again alone with ``--record``.

The second run of the top (``signoff run signoff/mrt_top.toml --record``
on commit a6d5253, from 23:52 UTC) was stopped at 03:36 UTC, after
3 hours 44 minutes and before it ended, because the time left for the work
could not hold its remaining checks, so the top has no verdict and no
record from r39. Every check that it had ended
passed:

================  ==========================================================
Check             Result
================  ==========================================================
bench             16 of 16, the twelve runs on the RTL
coverage          99.85% of lines, 99.41% of branches (the CI trial's run of
                  the same RTL and bench)
gatesim           24 of 24, the shift run of the routed netlist with seeds 1,
                  2 and 3 and with ones included
mutants           29 of 30 (survivor 24) and control 18 of 20 (90 and 103)
slack             54 of 54, through the partition's timing views
electrical        13 of 13
parasitics        3 of 3
corners           11 of 11
drc               3 of 3
equiv, rtl        6 of 6 each
lock, design,     all items
size, structure,
grid, crossings,
placement
================  ==========================================================

Its audit of the shift constraints at SS took 100 minutes on one core (from
01:13 UTC, with the CI trial and other checks beside it), and the audit of
the functional constraints started only after it, at 02:53 UTC, and was
still running when the run was stopped. The checks lvs, macros, routing,
power, ir, the constraint checks that follow the audits, and the record had
not run. The first run had passed lvs and macros on the same layout before
it was stopped.

The project's checks on the routed levels:

================================================  ============================
Check                                             Result
================================================  ============================
Flat timing, func and shift, SS and FF, flow's    PASS; setup 0, hold +16.7 ps
extraction                                        at SS, +6.1 ps at FF
Flat clocks, SS, flow's extraction                PASS; clk_core 566.4 ps,
                                                  skew 58.0 ps; clk_ch
                                                  596.5 ps, skew 19.8 ps,
                                                  spread 13.6 ps
West budgets, func and shift, FF, flow's          PASS (above)
extraction
Scan shift, both levels; four-state check         PASS
Floorplan, top                                    PASS; channels 5.136 um
Floorplan, partition                              FAIL: utilization 59.2%
                                                  routed, accepted 57% to 59%
SLVT share                                        PASS; 1.8% partition, 6.9%
                                                  top, 3.3% whole block
Flat timing, clocks and west budgets on the       not run: they read the top's
sign-off extraction; IR drop added over both      sign-off report, which the
levels                                            stopped run did not write
================================================  ============================

The partition's utilization miss stands in ``signoff/pending``. A whole
``.ci/run`` on a clean clone of commit a6d5253 with an empty ``HOME``
passed in 56 minutes 22 seconds beside the top's sign-off run.
