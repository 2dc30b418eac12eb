.. ==============================================================
.. r21_release_attempt.rst  whole sign-off from a clean clone, cut off
.. ==============================================================

r21 Whole sign-off from a clean clone, cut off
==============================================

Run r21 was the first ``make signoff THREADS=8`` from a clean clone at
commit 5ff979d, with an empty ``HOME`` and nothing else heavy on the
machine. The machine was stopped while the top's sign-off run was under
way, so the run has no verdict for ``mrt_top`` and no project checks; what
it reached is recorded here from its log, which was lost with the machine.

What ended
----------

* Both levels' flows, to GDS and views. The partition was identical to the
  runs before it. The top: partition pins reached at 311.8 ps at the tree,
  76,288 cells after detailed route, and 90,042 after the ECO stage, which
  mended two hold misses of 5.5 and 1.1 ps at FF but added 7,881 hold
  buffers and 5,718 slew buffers on its way. The flow's final timing read
  setup 0.0 ps and hold +23.6 ps at SS and +6.8 ps at FF in ``func``, with
  no router violation.
* ``make views-readback``: the LEF and Liberty of both levels read back by
  the open place-and-route tool, and each level's GDS by the layout
  viewer's module.
* The partition's whole sign-off run: SIGNOFF PASS, 28 checks passed,
  among them gatesim (24 runs of 24), drc, mutants (control survivors 92
  and 95, both on ``scan_mode``), ir and power (8.27 mW), and record.
* The top's sign-off run passed lock, design, size, bench and coverage, and
  failed structure, rtl and equiv only because their rows in
  ``signoff/pending`` no longer had anything under them: the stitched top
  matched the RTL and the synthesized netlist at every compare point, and
  its lockup latches were allowed.

What did not end
----------------

The top's timing, layout and deck checks, its mutant and gate-level runs,
and the project's own checks. The flat clock and timing checks were run on
the r21 database afterwards, outside the run (constraints of commit
fe34f94 for flat timing): clocks passed at 558.6 ps, with the top's mean
leaf 4.6 ps before the partitions' at SS and 20.0 ps before at FF; flat
timing missed hold in shift at the partition exit lockups (-24.2 ps SS,
-13.6 ps FF) and at FF in ``func`` at output ports (-13.3 ps). Run r22
takes these up.
