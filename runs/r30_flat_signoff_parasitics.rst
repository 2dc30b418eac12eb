.. ==============================================================
.. r30_flat_signoff_parasitics.rst  flat checks on sign-off parasitics
.. ==============================================================

r30 Flat checks on the sign-off command's extraction
=====================================================

The flat timing and clock checks read the flow's extraction of each level
(``6_final_CORNER.spef``), while the sign-off command extracts each level
afresh with its own settings, via resistance among them. Run r30 makes the
flat checks that ``make signoff`` runs read the sign-off extraction of both
levels at each corner, the partition's file once for each instance with
``read_spef -path``, and times a rebuild of the release layout with both
sources side by side. ``FLAT_PARASITICS`` chooses the source (``flow``, the
default for quick runs, or ``signoff``), and each report names the files
that it read (``scripts/README.rst``, sections 1 and 4).

Both levels were rebuilt to GDS and views from commit 0ce8306 with
``THREADS=8`` (43 min 51 s). With the flow's extraction the flat figures
equal those of the release run r25 to the tenth of a picosecond. The
sign-off extraction was made with the commands below, each into the folder
that ``make signoff`` uses. The partition's ran on two jobs, so that three
threads at most ran beside the top's.

.. code-block:: sh

   signoff run signoff/mrt_chan.toml --only parasitics -j 2 --out build/signoff/mrt_chan
   signoff run signoff/mrt_top.toml --only parasitics -j 3 --out build/signoff/mrt_top

The partition's run passed in 6 min 30 s (``0 of 28277 loaded nets have no
or partial parasitics`` at SS, TT and FF). The top's run wrote its three
files 7 minutes after its start and then timed each mode and corner with
them, one session after another (``func`` SS 52 min, FF 33, TT 30, shift 6
to 8 each), and ended after 8,706 s (2 h 25 min) with the check open, as
``signoff/pending`` lists it:

::

    OPEN  parasitics   0 of 3 items passed, 8706 s
            fail SS: 4504 of 115133 loaded nets have no or partial parasitics (unrouted or open?): mc0_clk,
            mc0_req_addr[0], mc0_req_addr[10], mc0_req_addr[11], mc0_req_addr[12] and 4499 more

The flat checks were then run with both sources. The six sessions took
4 min 8 s on the flow's extraction with two threads and 5 min 30 s on the
sign-off's with three, which adds the reading and the count of the top's
file (about 9 s a session) and the flow's file for the lacking nets.

.. code-block:: sh

   make check-flat-timing check-clocks THREADS=2 CHECKS_OUT=build/checks/flow
   make check-flat-timing check-clocks THREADS=3 CHECKS_OUT=build/checks/signoff FLAT_PARASITICS=signoff

Nets that the top's file lacks
------------------------------

The top's sign-off file holds 110,629 nets, the flow's 115,133. The 4,504
that it lacks are exactly the nets from the east ports to the partitions'
pins, 563 for each partition, on which the ports lie, so the top has no wire
of its own there. The flow's extraction gives each a stub of the pin's
access, for example 9.48 ohm and 0.042 fF on ``mc0_rsp_id[3]``. Where
no file holds a net's top part, the session stops at its first timing
step, since the partition's part ends at a pin that no resistor joins to
the rest of the net.

The check therefore compares the top's loaded nets with the nets of the
top's file, lists those that it lacks in
``build/checks/lacking_parasitics_mrt_top_CORNER.txt``, counts them in the
report, the nets from ports straight to partition pins apart, and fails.
The timing goes on with the top's part of those nets from the flow's
extraction of the same corner, and the report names that file. Each session
of the sign-off source reports the following (``func`` at FF).

::

    flat timing of mrt_top, mode func, corner fast
      partitions             8 instances of mrt_chan
      parasitics             signoff extraction
      top's file             build/signoff/mrt_top/parasitics/FF.spef, 115133 loaded nets
      nets it lacks          4504 (4504 from ports straight to partition pins), listed in ...
      taken for those from   build/mrt_top/6_final_fast.spef
      partition's file       build/signoff/mrt_chan/parasitics/FF.spef, read for each of 8 instances
      annotation             0 loaded drivers unannotated, 285 unloaded drivers left out
      ...
      hold                   WNS      1.3 ps  TNS        0.0 ps  PASS
      ...
      fault: 4504 nets from ports straight to partition pins lack the top's parasitics, such as ...
    FAIL flat timing mrt_top func fast

So every flat check of ``make signoff`` fails on these nets until the top
has a wire at each east port. The worst hold ends at FF lie on such nets
(``mcN_rsp_id[3]``), so their figures hold the flow's stub, whose delay is
well under 0.1 ps.

Figures
-------

The figures of both sources are listed below. Setup and hold are the
worst slack of each session; the clock figures are those of
``check_clocks.tcl``, judged at SS.

===============================  ===============  ===============
Figure                           Flow             Sign-off
===============================  ===============  ===============
func SS setup / hold             0.0 / +24.8 ps   0.0 / +23.9 ps
func FF setup / hold             0.0 / +3.6 ps    0.0 / +1.3 ps
shift SS setup / hold            0.0 / +24.8 ps   0.0 / +23.9 ps
shift FF setup / hold            0.0 / +3.6 ps    0.0 / +0.5 ps
Worst hold end at FF, func       mc6_rsp_id[3]    mc7_rsp_id[3]
Worst hold end at FF, shift      mc6_rsp_id[3]    mc1_rsp_id[3]
clk_core insertion, SS           581.7 ps         585.8 ps
clk_core skew, SS                52.5 ps          51.3 ps
clk_ch insertion, SS             604.2 ps         620.1 ps
clk_ch skew, SS                  17.7 ps          17.0 ps
clk_ch spread, SS                12.7 ps          12.7 ps
clk_core insertion, FF           356.5 ps         372.6 ps
clk_core skew, FF                40.3 ps          52.7 ps
clk_ch insertion, FF             371.2 ps         385.9 ps
clk_ch skew, FF                  14.2 ps          14.7 ps
Verdict                          PASS             FAIL, 4,504 nets
===============================  ===============  ===============

Setup stays at 0.0 ps, where latches borrow, and every figure passes its
limit with either source. The flat hold at the controller response inputs
at FF, +3.6 ps on the flow's extraction, is +1.3 ps in ``func`` and +0.5 ps
in shift on the sign-off extraction.

The clock moves in the top's trunk to the partitions. The partitions' mean
clk_core arrivals lie 18 to 19 ps later at SS (538.3 to 552.0 ps on the
flow's extraction, 556.2 to 570.2 ps on the sign-off's), and the top's own
mean 4.9 ps later (544.0 against 548.9 ps), so the insertion, set by a top
leaf, grows by only 4.1 ps at SS. At FF the latest leaf is a partition's,
and the insertion grows by 16.1 ps and the skew by 12.4 ps. The late clock
path to the divider of ``u_chan_0`` at SS, listed below, gains 17.6 ps,
16.0 ps of it along the inverter trunk, where the sign-off extraction gives
each long segment 3 to 6 ps more slew. The sign-off extraction holds less
capacitance than the flow's (251.7 against 265.3 pF at the top, 27.1
against 29.9 pF in the partition), so the resistance carries the
difference.

=================================  ==========  ==========
Point, late path at SS             Flow        Sign-off
=================================  ==========  ==========
``clock_trunk_entry/Y``            84.6 ps     86.2 ps
``clock_trunk_0_0/Y``              151.0 ps    152.2 ps
``clock_trunk_1_0/Y``              245.7 ps    255.9 ps
``clock_trunk_2_0/Y``              296.4 ps    312.4 ps
divider clock pin of ``u_chan_0``  308.8 ps    326.4 ps
=================================  ==========  ==========

Bad inputs
----------

The new code was seen to fail on a missing file, on a report of another
layout (a copy of the top's ``report.json`` with another hash for the
final DEF) and on a cut file.

::

    $ make check-flat-timing FLAT_PARASITICS=signoff FLAT_MODES=func FLAT_CORNERS=slow \
        SIGNOFF_DIR_mrt_top=build/signoff/mrt_top.missing
    FAIL input: cannot read build/signoff/mrt_top.missing/parasitics/SS.spef
    FAIL flat timing of mrt_top

    $ make check-flat-timing FLAT_PARASITICS=signoff FLAT_MODES=func FLAT_CORNERS=slow \
        SIGNOFF_DIR_mrt_top=build/checks/stale
    FAIL input: build/checks/stale/report.json is of another layout than build/mrt_top/6_final.def
    FAIL flat timing of mrt_top

    $ make check-flat-parasitics-bad
    FAIL input: build/checks/flat_parasitics_cut.spef ends inside a net (15914 nets, 15913 ends)
    PASS check-flat-parasitics-bad: the check failed on the bad input

The last, now part of ``make check-bad-inputs``, cuts the partition's
sign-off SPEF at SS after the first ``*CONN`` line past its middle line.
The count of the top's lacking nets is seen to fail on the release layout
itself, as above.

Not run or open
---------------

* ``make signoff`` was not run whole; its flat checks were run by hand with
  ``FLAT_PARASITICS=signoff`` on the extraction of the ``--only`` runs. Of
  ``make check-bad-inputs`` only the two flat cases before and the new one
  were run; the others need a whole sign-off report of the partition.
* An ``--only parasitics`` run of the top takes 2 h 25 min, nearly all of
  it in the timing sessions that follow the extraction.
* The flat checks on the sign-off source fail on the 4,504 nets until the
  top has a wire at each east port.
* ``make flat-paths`` was not run with ``FLAT_PARASITICS=signoff``. It
  stops at every fault of the flat design, so it would stop at these nets.
* The partition alone (``make check-flat-timing-mrt_chan``, which
  ``make signoff`` does not run) misses hold in shift at FF by 23.9 ps on
  the sign-off extraction at ``wd_data[360]``, where the flow's extraction
  gives +2.5 ps and the sign-off command's own timing in the same
  ``--only`` run +1.4 ps. The input delay counts from a register at the
  mean clock arrival, and on the sign-off extraction the flat session takes
  a clk_ch register 81.0 ps down the tree where the sign-off command takes
  a clk_core register at 106.3 ps. The cause was not found.
