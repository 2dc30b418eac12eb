.. ==============================================================
.. r38_west_budgets.rst  west hold budgets with margin in both modes, whole sign-off run
.. ==============================================================

r38 West hold budgets in both modes, and a whole sign-off run
=============================================================

Run r37 left the partition's west hold budgets at 0 ps in and -16 ps out
in the functional mode, with 0.9 ps and 0.8 ps to spare against what the
top's tree supported at FF, and at 0 ps both ways in shift, where the tree
supported only -2.1 ps in and -12.2 ps out (``make check-west-offsets``
failed there). Run r37's whole sign-off run was cut off in the top's
constraint audits. Run r38 set budgets that hold in both modes with margin,
rebuilt both levels (``THREADS=8``, 15 cores, 47 GB and 32 GB of swap) and
ran ``make signoff`` with ``--record``.

How the budgets were reached
----------------------------

========  ============================  ================================================
Build     Budgets (in / out)            West offsets check at FF, flow's extraction
========  ============================  ================================================
r37       func 0 / -16 ps,              func PASS (0.9 ps in, -15.2 ps out supported);
          shift 0 / 0 ps                shift FAIL (-2.1 ps in, -12.2 ps out)
r38a      func 0 / -16 ps,              func FAIL: u_chan_1 ``cpl_credit`` supports
          shift -5 / -16 ps             -3.8 ps (launching leaf 52.5 ps before the
          (commit 214f748)              mean, clock to output 27.0 ps); outputs -10.1 ps.
                                        shift not judged: the chain ends kept 0 ps,
                                        and the check stops on two input minimums
r38       func -10 / -20 ps,            PASS in both modes (below)
          shift -10 / -20 ps
          (commit ef04ada)
========  ============================  ================================================

r38a rebuilt r37's RTL and flow with only the shift budgets changed, and
the top's leaves at FF moved by up to 5 ps against r37's: the budgets that
the tree supports move from one build of the top to the next. Its whole
sign-off run was stopped after 15 minutes. The budgets of r38 keep about
5 ps beyond the worst that either build supported in the functional mode.
The chain ends (``scan_in*``, ``scan_en``, ``scan_out*``) take the west
ports' budgets in shift, as they do in the functional mode.

West offsets of r38 at FF, the flow's extraction (worst of the eight
partitions; supported budgets taken with the leaf midway between its
early and late arrival):

======  ======  ==========  ==================================================
Mode    Side    Budget      Supported, worst
======  ======  ==========  ==================================================
func    input   -10 ps      -5.9 ps, u_chan_1 ``dsp_valid`` (leaf 52.9 ps
                            before the mean, clock to output 26.2 ps)
func    output  -20 ps      -4.2 ps, u_chan_0 ``err_valid``
shift   input   -10 ps      -8.8 ps, u_chan_1 ``dsp_valid`` (leaf 58.2 ps
                            before the mean on clk_scan)
shift   output  -20 ps      1.0 ps, u_chan_5 ``cpl_tag[1]``
======  ======  ==========  ==================================================

The shift inputs keep 1.2 ps: the partition's mean on clk_scan includes
its clk_ch registers behind the test clock's delay cells, and lies 12.6 ps
later than its clk_core mean at FF.

Layout
------

========================  ===================  ===================
Figure (flow's reports)   r37                  r38
========================  ===================  ===================
Partition cells           26,334               26,339
Partition utilization     58.6%                58.7%
Top cells                 86,141               87,198
Top hold, func SS / FF    +34.8 / +20.0 ps     +40.2 / +18.6 ps
========================  ===================  ===================

The routed ECO stage buffered one bare partition port, ``mc_req_id[4]``,
and none at the top.

The whole run
-------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ef04ada from
16:44 UTC (log kept outside the repository).

The partition gave SIGNOFF PASS (27 checks passed) in 11 minutes: hold
+5.4 ps at FF and setup slack 0 at every corner, power 8.30 mW on the
workload at TT, static drop 0.3047% (2.13 mV) on VDD and 0.2693% on VSS,
coverage 100% of lines and branches, mutants 30 of 30 and control 17 of 20
(survivors 93, 96 and 107), die 7,842.9 um2. Its bench figures: the phase
part of the starve run took 200, 229 and 836 core cycles for its writes,
reads and mixed parts, with 550 refusals by busy phase and up to 65
attempts of one request; the latency run kept the retry loop at one clk_ch
cycle, request latency 14 and read latency 11.

The top's gate-level shift run on the routed netlist failed with seeds 1, 2
and 3 and with ones, the same way each time:

.. code-block:: text

   test shift seed 1 period 1.000 ns
   cycle 236: scan shift
   BENCH FAIL cycle 851: M2S ready is not low in reset
   BENCH FAIL cycle 851: M2S credit pulse in reset
   cycle 879: controller clocks started in cycle 875

Cycle 851 is the clk_core edge after ``scan_mode`` falls, with
``rst_core_n`` held at 0 across shift. The synthesized netlist, which has no
scan chains, passes the same run. The core reset's registered copies in
``mrt_clk_rst`` (``rst_core_sync_n``, ``rst_rob_sync_n``, ``rst_cpl_sync_n``,
``rst_err_sync_n``, ``chan_rst_core_n``) are scan flops (``SDFHx1`` in the
routed netlist): after shift they hold chain data, take the synchronizer's
asserted output at the first edge after the exit, and reset the top's
registers from the second. Until then the ingress registers run from their
shifted state, and the link outputs, which ``scan_mode`` alone holds at 0,
show it. The values that those registers hold at the exit follow the chain
order, which each layout draws anew; the run of r36 passed this test. The
miss stands in ``signoff/pending`` with the RTL change that would mend it
(the link outputs held at 0 from the synchronizer's output as well).

The top ended with SIGNOFF FAIL after 3 h 7 min: 28 checks passed and
gatesim failed as above. Its figures, recorded in ``runs/signoff.csv``:
hold +6.5 ps and setup slack 0 through the partition's views, static drop
1.7541% (12.3 mV) on VDD and 1.2649% on VSS against 2%, power 257.7 mW on the
workload at TT, mutants 29 of 30 (survivor 24) and control 18 of 20 (90 and
103), coverage 99.85% of lines and 99.41% of branches. The constraint
audits of func and shift at SS took about 65 minutes each on one core.

The project's checks on the sign-off extraction (``make signoff``, after the
two runs):

================================================  ============================
Check                                             Result
================================================  ============================
Flat timing, func and shift, SS and FF            PASS; hold +20.2 ps at SS,
                                                  +5.4 ps at FF
Flat clocks, SS                                   PASS; clk_core 533.9 ps,
                                                  skew 52.7 ps; clk_ch
                                                  588.3 ps, skew 17.0 ps,
                                                  spread 11.8 ps
West budgets, func, FF                            FAIL: inputs -13.5 ps
                                                  supported (u_chan_1
                                                  ``dsp_valid``) against
                                                  -10 ps; outputs 4.4 ps
West budgets, shift, FF                           FAIL: inputs -16.5 ps (same
                                                  pin); outputs 11.8 ps
IR drop added over both levels                    PASS; 2.13 + 12.28 mV
Scan shift, both levels; four-state check         PASS
Floorplan, both levels                            PASS; partition 58.2%
                                                  routed
SLVT share                                        PASS; 2.3% partition, 5.7%
                                                  top, 3.3% whole block
================================================  ============================

The west budget check passed on the flow's extraction of the same layout
and fails on the sign-off command's: its minimum RC at FF puts the
partition's mean leaf 10.1 ps later (327.3 against 317.2 ps at
``u_chan_1``) and the top's launching leaf only 2.5 ps later. Both misses
stand in ``signoff/pending``. A whole ``.ci/run`` on a clean clone of commit
3d59d14 with an empty ``HOME`` passed in 30 min 4 s beside the top's
sign-off run.
