.. ==============================================================
.. r25_release.rst  release run of Altona-MRT 1.0
.. ==============================================================

r25 Release run
===============

Run r25 is the ``make signoff THREADS=8`` of release 1.0, from a clone of
the repository in a new folder with an empty build folder and an empty
``HOME``, on a 15-core machine with 48 GB and 16 GB of swap. It started at
commit aa27fa4 and built both levels to GDS. While the top's views were
being written, the sign-off run of r24, which had been started on the same
layout in another folder, reached the top's ir check and failed it, and
``signoff/pending`` did not list it. The run was stopped, the clone was
moved forward to commit afff0cc, which adds that row and changes nothing
else but documents, and ``make signoff`` was started again in the same
build folder. Its stamps found every stage of the flow up to date, and it
wrote the top's views again and went on to the sign-off runs. The release
commit is afff0cc. A tag ``v1.0`` was made on it in the working checkout
only, and a fresh clone of the repository lists no tag.

The final DEF files and the top's netlist are byte for byte those of r24
(``md5sum``), so the figures that the sign-off runs of r24 read hold for
this layout too.

Wall time
---------

The run's steps took the wall times below (``/usr/bin/time`` and the
time stamps of its log). The sign-off command runs its checks side by side,
so each check's figure is the time from the start of its level's run to its
verdict.

===================================================  ==========================
Step                                                 Wall time
===================================================  ==========================
Partition flow, synthesis to GDS and views            4 min 2 s
Top flow, synthesis to GDS                            17 min 8 s
Top views, three corners one session each             8 min 3 s (the restart)
Views read back (LEF, Liberty, GDS of both levels)    20 s
``mrt_chan`` sign-off run                             13 min 58 s
``mrt_top`` sign-off run                              over 70 min, cut off
Project's own checks                                  3 min 31 s, beside the top's run
===================================================  ==========================

The partition's checks ended, from the start of its run, at: lock 0 s,
design 1, placement 27, size 38, structure 40, grid 47, crossings 82,
equiv 121, parasitics 132, electrical 133, corners 134, slack 134, lvs 149,
routing 260, bench 322, coverage 366, rtl 467, drc 482, gatesim 687,
exceptions, constrained, clocks and sdc 741, mutants 743, power 788 and
ir 836 s; goals and record took no time of their own. The top's run had
ended these checks when the session closed, at the times from its start
given here: lock and design 2 s, size 89, structure 110, bench 176, equiv
294, placement 303, rtl 306, coverage 309, gatesim 542 and mutants 1,914 s,
and its timing of ``func`` at FF (33 minutes) and SS (63 minutes). The
timing of shift and of ``func`` at TT, the audit of the constraints, the
deck, lvs, power, ir and the project-level checks had not ended. In the
top's run of r24 on the same layout the deck took 55 minutes and the audit
of the functional constraints at SS had run 70 minutes on one core when
the session closed; the timing of the four mode and corner pairs runs one
pair at a time.

Verdicts
--------

The partition's run ended with the verdict below.

::

    SIGNOFF PASS mrt_chan: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

The top's run gives no verdict, since it was cut off. Every check that it
ended passed: lock, design, size, structure, bench (16 runs), equiv, rtl,
placement, coverage, gatesim (24 of 24) and mutants (29 of 30 caught, control
18 of 20, no analysis lost). Its timing of ``func`` read setup 0.0 ps, where
the scan lockups borrow time, and hold +26.1 ps at SS and +10.1 ps at FF,
both at clock gates, equal to the figures of r24. The sign-off run of r24
on the same layout gives the checks that this run did not reach, as listed
below; the rows marked open stand in ``signoff/pending``.

============  ==============================================================
Check         r24 on the same layout
============  ==============================================================
drc           pass on 270 of the die's 1,350 windows, drawn at random
lvs           pass
power         pass
grid          pass
crossings     pass
corners       pass
ir            open: 2.96% on VDD and 3.14% on VSS against 2%, at the eight
              fakeregfile_64x64 SRAMs of the write-line buffer
parasitics    open: 4,504 nets from the east ports to the partition pins,
              on which the ports lie, have no wire to extract
electrical    open: 4,506 ports with no buffer of the top's; slew,
              capacitance and fanout pass
slack         open: shift-mode hold through the partition's view at the
              controller response inputs, -24.0 ps at SS, -31.8 ps at TT
              and -37.2 ps at FF (mc7_rsp_id[3]); ``func`` passes
sdc, clocks,  not ended: the audit of the constraints was still running
routing and   when the session closed
the rest
============  ==============================================================

The project's own checks were run on this run's database beside the top's
sign-off run, with the same make targets as ``make signoff`` runs after it:
flat timing passed all four runs (worst hold +3.6 ps at FF at
``mc6_rsp_id[3]``), the flat clock check passed (clk_core 581.7 ps, skew
52.5 ps; clk_ch 604.2 ps, skew 17.7 ps, spread 12.7 ps), the scan shift
flushed both chains of the partition and all 16 of the top, the four-state
check passed with all eight ``mcN_clk`` in phase, and the floorplan (15 and
28 items) and threshold-voltage checks (SLVT 1.7% and 2.7%) passed. The
summed IR drop check needs the top's sign-off report and was not run.
``signoff run --record`` was not made on this layout, since no top run
ended, and ``signoff run --release`` was not run, since the top does not
pass.

Pictures
--------

The pictures below are written from the top's final DEF: the whole die as
the flow's picture stage draws it (``r25_mrt_top_routed.png``), the
floorplan with the partitions and SRAMs outlined and the cells shaded by
density (``r25_mrt_top_floorplan.png``), and the 64 global-route cells one
track over capacity, all at the SRAM column of the write-line buffer
(``r25_mrt_top_congestion.png``, from
``build/mrt_top/reports/5_3_groute_congestion.rpt``). The last two are
generated by ``make die-maps`` (``scripts/die_map.py``); the detailed route
left no violation.

.. image:: images/r25_mrt_top_floorplan.png
   :width: 180
   :alt: floorplan of the routed top

.. image:: images/r25_mrt_top_congestion.png
   :width: 180
   :alt: global-route overflow of the top
