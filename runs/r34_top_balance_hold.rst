.. ==============================================================
.. r34_top_balance_hold.rst  clock balance and hold margins with the strip
.. ==============================================================

r34 Clock balance, hold margins and the routed top with the strip
=================================================================

Run r34 took the two flat misses of run r33 and brought in the partition
abstract of run r28, the write-line SRAMs' grid of run r29 and the
controller-port exceptions of run r27. It was built twice, as r34a at
commit 596c959 and as r34 at commit 7d969ac.

Changes of r34a
---------------

- ``clock(trunk_allowance)`` 40 to 60 ps. Routed in r33, the partitions'
  leaves came 35.6 ps later than at the tree and the top's 23.3 ps earlier,
  so that the top stood 21.9 ps before the partitions at SS.
- ``checks(hold_extra)`` of the top takes an extra hold for inputs and one
  for outputs: link inputs 30 ps as before, link outputs 55 ps in func and
  50 ps in shift, from the 45 to 56 ps by which flat timing stood below the
  view at FF in run r31.
- The partition's 50 ps of extra hold on ``mc_rsp_*`` and ``mc_req_refuse``
  went, which took 246 ps of hold cells off the retry loop's input.
- The partition's abstract joins a wire that runs on from a pin along its
  track to the pin (run r28).
- The write-line SRAMs get M5 straps of their own (run r29). The M7 pair of
  their own that r29 laid over the column was dropped: with the top region
  3.24 um narrower the column stands under a pair of the regular pattern,
  which the column pair met (``pdn: the column straps over
  fakeregfile_64x64 meet the M7 strap at 46.28 um``).

Results of r34a
---------------

=========================================  ===============  ===============
Figure                                     r33              r34a
=========================================  ===============  ===============
Top cells placed, of them hold buffers     99,138, 7,043    98,020, 7,028
Flow setup, every scene                    0.0 ps           0.0 ps
Flow hold, func SS / FF                    +19.1 / +8.8     +21.7 / +10.0
Top leaves against partitions' SS / FF     -21.9 / -30.6    +11.1 / -9.6 ps
Flat setup, func SS                        -32.5 ps         0.0 ps
Flat hold, func FF / shift FF              -15.3 / -17.1    -15.2 / -15.7
Flat clk_core insertion, skew (SS)         not run          579.4, 47.2 ps
Flat clk_ch insertion, skew, spread (SS)   not run          595.9, 13.2,
                                                            8.6 ps
=========================================  ===============  ===============

The link outputs meet hold flat at FF. The flat hold misses of r34a are all
at the controller response inputs, 25 ends of the worst shown between
-13.8 and -15.2 ps at FF (``mcN_rsp_write``, ``mcN_rsp_data[86]``,
``mcN_rsp_id[3]``). The top's timing through the partition's view shows the
same miss in shift at FF (``mc3_rsp_write`` -14.5 ps, ``mc7_rsp_id[3]``
-13.4 ps, ``make flat-paths FLAT_PATHS_VIEW=1``), and passes in func (+35.2
and +35.3 ps), where the view credits 46.7 ps of the common clock path. The
view's hold arc at those pins is 98 ps at FF once the partition repairs
them to the budget alone. The top's own repair, which times both corners in
one session, found no end short there (``reports/5_5_eco.txt``); its cause
was not found.

Change of r34
-------------

The partition holds ``mc_rsp_*`` 35 ps longer than its budget asks, in both
modes; the refusal input keeps no extra hold.

Results of r34
--------------

Both levels were rebuilt at commit 7d969ac from the floorplan on, one
thread count for every stage (8). The figures below are the flow's and the
project's checks on the routed databases.

=========================================  ===============  ===============
Figure                                     r34a             r34
=========================================  ===============  ===============
Partition hold buffers                     3,193            3,472
Partition utilization, routed              58.0%            58.2%
Top cells placed, hold buffers             98,020, 7,028    98,932, 6,695
Flow setup, every scene                    0.0 ps           0.0 ps
Flow hold, func SS / FF                    +21.7 / +10.0    +12.7 / +10.0
Router violations                          0                0
Global route, edges over the adjusted      45 (r33)         43
capacity, all with free tracks
Top leaves against partitions' SS / FF     +11.1 / -9.6     +18.3 / -5.7 ps
Flat setup, every run                      0.0 ps           0.0 ps
Flat hold, func FF / shift FF              -15.2 / -15.7    +3.0 / +1.6 ps
Flat clk_core insertion, skew (SS)         579.4, 47.2 ps   602.2, 68.8 ps
Flat clk_ch insertion, skew, spread (SS)   595.9, 13.2,     598.2, 13.4,
                                           8.6 ps           8.7 ps
Floorplan check, both levels               PASS             PASS
SLVT share, partition / whole block        not run          1.6% / 3.7%
=========================================  ===============  ===============

Flat timing passes in every mode and corner on r34. Its worst hold is now
at the refusal input (``mc7_req_refuse``, +1.6 ps in shift at FF), the
response inputs having gained the partition's 35 ps. The flat clock check
misses the clk_core insertion by 2.2 ps: the top's latest register leaf
stands at 602.2 ps, its mean 18.3 ps after the partitions' at SS and its
spread 61.7 ps, where r34a, with the same settings and a partition repaired
to different hold cells, stood at 579.4 ps and 43.0 ps. The trunk allowance
of 60 ps takes the whole of the difference between tree and route that r33
measured, and the routed top came out later than r33 predicts. An allowance
of about 45 ps would keep the top level with the partitions at SS and its
latest leaf under 600 ps; it was not built before the session closed.

The sign-off command on r34a
----------------------------

A run of the sign-off command's parasitics, electrical, slack, clocks,
routing, grid and ir checks on r34a gave, before the session closed, the
timing of every job of both modes (each 5 to 8 minutes, one after another,
since r27 rewrote the top's controller-port exceptions). In func the top
passes at every corner: setup +19.4 ps at SS and hold +4.7 ps at FF
(``half_data[122]`` at a scan input). In shift it missed hold at FF at the
controller response inputs by 12.2 ps, 1,581 ends (``mc3_rsp_data[86]``),
which r34 answers. Its verdicts, after 89 minutes:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 5333 s
           fail pending/*: nothing fails under the pending row mrt_top:parasitics: remove the row
   OPEN  electrical   12 of 13 items passed, 5334 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan
   OPEN  slack        53 of 54 items passed, 5343 s
           fail hold/shift/FF: -0.012236 ns (at least 0), mc3_rsp_data[86] to u_chan_3/mc_rsp_data[86]

The port strip gives every controller net its parasitics, and the row of
r24 was taken out of ``signoff/pending``. Of the 4,506 ports without a
buffer in r24 none is left but ``clk_scan``, which still joins the root
clock mux directly. The clocks, routing, grid and ir checks had not ended
when the session closed.

The picture of the routed top and its floorplan and congestion maps are in
``runs/images/r34_mrt_top_routed.png``, ``r34_mrt_top_floorplan.png`` and
``r34_mrt_top_congestion.png``.

On r34 the partition's sign-off slack and electrical checks pass (42 of
42 and 13 of 13 items, hold +5.4 ps worst); its clock check passed on the
partition of r34a (13 of 13). Not run on r34: the top's sign-off checks,
the partition's other checks and the views' read-back.
