.. ==============================================================
.. r29_sram_column_grid.rst  supply grid of the write-line SRAM column
.. ==============================================================

r29 Supply grid of the write-line SRAM column
=============================================

The sign-off run of r24 left the top's ir check open at 2.96% on VDD and
3.14% on VSS against its 2% share, at the eight fakeregfile_64x64 SRAMs of
the write-line buffer. Run r29 reads where along the supply path that drop
lies, gives the column a grid of its own, lays the top out again and
measures it. It also lets the summed IR check read a top whose own check
ended open.

The reference is the top built from commit 0ce8306 with eight threads
(81,164.8 um2 of cells, as in r24). Each grid was judged twice: drawn on the
reference's routed database in place of the old grid, by a session that
removed the supply wires and ran the grid part of ``flow/pdn.tcl`` (not
kept), which holds the placement and wires and shows the grid's effect
alone; and in a layout
run of the top from the floorplan on, ``make mrt_top-route THREADS=3`` with
the partition and the top's netlist held from the reference build (make's
``-o``). Every figure below comes from ``signoff run signoff/mrt_top.toml
--only ir`` on that database, which also runs the workload and the power
check that the drop needs (34 to 53 minutes each).

Reading of the drop
-------------------

The reference gave r24's figures again, as the report's lines show.

::

    OPEN  ir           0 of 2 items passed, 2821 s
            fail drop/VDD: 2.9614 % (at most 2), 20.7 mV at
                 u_req_path.u_wline_buffer.g_slice[3].u_sram.u_macro (50.98, 358.8)
            fail drop/VSS: 3.1424 % (at most 2), 22 mV at
                 u_req_path.u_wline_buffer.g_slice[5].u_sram.u_macro (50.98, 416.976)
            note: static, with ideal supplies: VDD over its 17 pin shapes on M7

The analysis feeds each M7 strap along its whole length and takes each
write-line SRAM at 8.53 mW (the 5.53 mW of the power check and the 3 mW of
the limits), 12.2 mA on each rail, drawn at the centre of each M4 supply pin
(x = 50.98 um). The eight SRAMs dropped 19.9 to 20.7 mV on VDD and 20.3 to
22.0 mV on VSS, against 8.7 to 9.1 mV at the ROB SRAMs of the same power and
6.1 to 6.4 mV at the tag SRAMs. The ROB column stands under an M7 pair of
the regular pattern. The write-line column stands between two pairs, one
over its pin edge (VDD at 47.368 um) and one 3 um east of it (58.168 um).

Each SRAM met the core grid at one M5 strap of each net (VDD at 50.172 um,
VSS at 49.980 um), with the kit's two-cut via at each of its M4 pins, and
that strap met five M6 straps of its net. ``ir/NET.current.csv`` gives the
current of each segment. Multiplied by the segment's resistance from the
values that the analysis takes (M4 0.487, M5 0.463 and M6 0.380 ohm a
square, 11.8 ohm a V4 or V5 cut, 8.2 ohm a V6 cut), it gives the drop of each
part of the path below, along the pin that carries the most current. The V5
row is the rest, 0.74 to 0.82 ohm at 2.3 mA, close to two bar cuts counted
as eight cuts each.

===================================  ===============  ===============
Part of the path                     VDD, slice 3     VSS, slice 5
===================================  ===============  ===============
M4 pin, its centre to the join       3.6 mV (0.8 um)  4.3 mV (1.0 um)
V4, two cuts at the join             5.2 mV           5.0 mV
M5 strap to the M6 strap             1.9 mV           1.8 mV
V5 into the M6 strap                 1.9 mV           1.7 mV
M6 strap to the M7 strap             6.0 mV (2.8 um)  7.2 mV (3.7 um)
V6, six cuts                         2.2 mV           2.0 mV
At the SRAM's terminal               20.7 mV          22.0 mV
===================================  ===============  ===============

About 42% of the drop lay in the pin joins, where the pin's own M4 and one
two-cut via carried 0.5 to 0.9 mA, 16 to 18% in the M5 strap and its cuts
to M6, and 40 to 42% in the M6 runs to the M7 strap and their cuts. VSS was
the worse rail because its M5 strap lies 0.2 um farther from the pins'
centres and its M7 strap 0.9 um farther from the column. More M5 straps
alone would leave the M6 runs, since the current would still reach M7 only
at the column's west edge and 3 um beyond its east edge.

Change
------

The grid over the column was laid out for its current in ``flow/pdn.tcl``
and the power grid settings of ``flow/mrt_top.cfg.tcl`` (commit 3287ae0).

* The write-line SRAMs have a macro grid of their own (``write_line_grid``)
  with M5 straps 216 nm wide, a VSS or VDD strap every 1.08 um from 1.08 um
  inside the pin edge (x = 47.88 to 54.36 um), four VSS and three VDD over
  each SRAM. At that width the straps take the kit's wide M4 to M5 via, two
  216 by 24 nm bar cuts at each pin crossing, and four 24 by 288 nm bar cuts
  at each M6 strap. The core's M5 straps stop at the column's 2 um halo.
* One M7 pair runs over the middle of the column (VDD at 51.524 um), as long
  as the column (y = 257.688 to 489.160 um) and a supply pin like the other
  M7 straps. ``pdn.tcl`` finds the column from the SRAMs' placement, cuts the
  pair to its height with keep-outs that go once the grid stands, and stops
  with an error if a strap of the regular pattern falls within them, which
  an M7 offset of 6.0 um was seen to do.

A second attempt narrowed the grid's halo to 1.8 um east and west. At 2 um
the core's VDD strap at 44.772 um, which overlaps the halo by 32 nm, stops at
the column, and 1,178 cells at the east ends of the rows west of the column
dropped up to 2.5 mV more than in the reference, at most 6.05 mV. With
1.8 um that strap stays and no cell drops more than in the reference, but the
strap ties the cells there to the M6 straps where these carry the SRAMs'
current: the clock root buffer at (40.5, 364.8) dropped 7.51 mV against
4.54 mV, and the worst cell rose from 6.05 to 7.51 mV. The 2 um halo was
kept. The last layout run, from commit 3287ae0, wrote a ``6_final.def``
byte for byte that of the first (sha256 4c55fa7), so the report of the
first stands for it. The floorplan is the reference's (``1_floorplan.def``
has the same checksum), and the grid stage writes the same ``2_pdn.def``
(sha256 8da55b9) with the scripts as committed.

Results
-------

The figures below compare the reference, the new grid drawn on the
reference's database, and the layout run. The worst cell is the worst
standard cell, with fill, taps and end caps left out.

===========================  ===================  ===================  ===================
Figure                       Reference            New grid, same       Layout run
                                                  placement
===========================  ===================  ===================  ===================
Top, VDD                     2.9614%, 20.7 mV     1.2846%, 8.99 mV     1.2833%, 8.98 mV
Top, VSS                     3.1424%, 22.0 mV     1.2647%, 8.85 mV     1.2631%, 8.84 mV
Worst place                  write-line SRAMs     ROB SRAM             ROB SRAM
                                                  ``g_sram[2].u_low``  ``g_sram[2].u_low``
Write-line SRAMs, VDD        19.9 to 20.7 mV      4.5 to 5.6 mV        4.5 to 5.6 mV
Write-line SRAMs, VSS        20.3 to 22.0 mV      5.8 to 7.1 mV        5.8 to 7.1 mV
ROB SRAMs, VDD               8.7 to 9.1 mV        8.6 to 9.0 mV        8.6 to 9.0 mV
Worst cell, VDD              11.45 mV, clock      6.05 mV,             7.54 mV, clock
                             root buffer at       ``rebuffer15668``    leaf buffer at
                             (40.5, 364.8)        at (44.5, 324.8)     (57.8, 485.2)
Worst cell, VSS              6.31 mV,             6.31 mV,             7.72 mV, clock
                             ``clock_trunk_2_1``  ``clock_trunk_2_1``  leaf buffer at
                                                                       (41.0, 329.4)
Cells over 7 mV, VDD / VSS   46 / 0               0 / 0                2 / 4
M7 supply pins a rail        17                   18                   18
===========================  ===================  ===================  ===================

The write-line SRAMs now drop at most 1.01% of 0.70 V, within the aim of
1.5%, and the top's ir check passes on both rails, so its row in
``signoff/pending`` is removed. Slice 4 is the worst of the column on both
rails (5.6 and 7.1 mV) because only four of the core's M6 straps cross its
pins, where the other slices have five. The top's worst drop is now at the
ROB column, whose grid was not changed. The worst cells of the layout run
are clock leaf buffers that its placement put beside the column, at 1.1% of
0.70 V. Each partition's supply terminal stands at 0.000 mV in the top's
analysis, before and after, since it lies on the M7 straps that feed it.

The layout run gave the figures below (``build/mrt_top/reports``).

====================  ========================  ========================
Figure                Reference                 Layout run
====================  ========================  ========================
Routed cells          105,219                   104,452
Cell area             81,164.8 um2              80,994.5 um2
Setup, every scene    0.0 ps                    0.0 ps
Hold, func SS / FF    +26.5 / +10.2 ps          +30.7 / +13.0 ps
Global route          64 cells one track over   73 cells one track over
Router violations     0                         0
Floorplan check       not run                   28 PASS, 0 FAIL
====================  ========================  ========================

The cells over capacity lie at the write-line column's pin edge in both
runs, 72 of the 73 horizontal. In the gcells from 47.31 to 47.88 um there
are 17 against 8, next to the first VSS strap of the new grid at 47.88 um;
why the M5 strap adds horizontal demand there was not analysed. The shift
hold of the flow's report (-4.8 ns) is the clock-gate check that the flow's
reports time apart, as before.

The pictures below are written by ``make die-maps`` from the layout run's
final DEF: the floorplan with the cells shaded by density
(``r29_mrt_top_floorplan.png``), and the global-route cells over capacity
(``r29_mrt_top_congestion.png``), which stand at the pin edge of the
write-line column.

.. image:: images/r29_mrt_top_floorplan.png
   :width: 180
   :alt: floorplan of the routed top

.. image:: images/r29_mrt_top_congestion.png
   :width: 180
   :alt: global-route overflow of the top

Summed IR check
---------------

``scripts/check_ir.py`` refused the reference's report as it refused r24's,
with ``FAIL IR drop: .../report.json holds no finished ir check``, since it
took only a status of pass or fail as ended. It now takes an ir check as
ended when the check holds its figures (``ir_drop_pct`` and
``ir_drop_mv``), whatever its status, prints that status and judges the sum.
A check without figures did not end, and fails. Each run below reads the
partition's report of an ``--only ir`` run on the reference's partition,
which passed at 1.616 mV on VDD and 1.557 mV on VSS (0.231%).

==============================  ===================  ==================================
Top report                      Its ir check         Summed check
==============================  ===================  ==================================
Reference                       open, 3.142%         FAIL, top cells 20.730 mV on VDD
                                                     and 21.997 mV on VSS
Layout run, first report        fail, 1.283%         PASS, top cells 8.983 mV, each
                                                     partition 1.616 mV
Layout run, second report       pass, 1.283%         PASS, the same figures
``tests/cases/ir_top``          pass, 1.129%         PASS, VDD sum 8.916 mV at
                                                     ``u_chan_4``
``tests/cases/ir_top_open``     open, 2.143%         PASS, top cells 15.000 mV
``tests/cases/ir_top_bad``      open, 2.600%         FAIL, VDD sum 19.816 mV at
                                                     ``u_chan_5`` (``check-ir-bad``)
``tests/cases/ir_top_unended``  fail, no figures     FAIL, "the ir check did not end"
                                                     (``check-ir-unended-bad``)
==============================  ===================  ==================================

The first report of the layout run ended failed only because
``signoff/pending`` still held the row of r24, and the command asked for it
to be removed. With the row removed, a second run of the ir check on the
same database passed at the same figures:

::

    PASS  ir           2 of 2 items passed, 2951 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M7; VSS over its 18 pin shapes on M7

What was not run
----------------

Only the ir check of each level was run, with the workload and power check
that it needs. The top's other sign-off checks, its flat timing and clock
checks and ``make check-bad-inputs`` as a whole were not run on the new
layout, and its routing was judged by the flow's router alone. The ROB
column drops 9.0 mV with the same SRAM power under the regular M7 pair, and
would gain from the same macro straps, which were not tried. The drop at a
partition's own strap pins is not seen by the top's analysis, which puts each
partition's terminal on the M7 straps (``scripts/README.rst``, section 6).

The layouts of runs r34a and r34 keep the write-line SRAMs' own M5 straps,
but were built with the grid's halo at 1.8 um east and west, from an
earlier state of this change, and with no M7 pair of their own over the
column, which the port strip moved under a pair of the regular pattern
(run r34). Their drop was not analysed, so the top's ir row stays in
``signoff/pending``.
