.. ==============================================================
.. r31_hold_groups.rst  the top's hold buffers by group and need
.. ==============================================================

r31 The top's hold buffers by group and by need
===============================================

The routed top of runs r24 and r25 holds 34,208 hold buffers, 29% of its
cells. Run r31 counts them by the ends that they serve and by the mode and
corner whose hold check needs them, and finds why the repair added them.
The database is commit 0ce8306 rebuilt on this machine, both levels to
their views in one build folder and copied to another before any analysis.
Its final DEF gives the counts by kind of r24 (30,482 logic, 13,483
registers, 27,760 repeaters, 34,208 hold buffers, 13,055 taps), and its
routed clock the figures of r24. Every session ran with ``THREADS=2``.

``make hold-groups-slack`` ran the eight timing sessions (partition view
and flat, func and shift, SS and FF) on the flow's extraction
``6_final_CORNER.spef`` and then the count, in 4 min 59 s and 3.3 GB. The
repair experiments of section 4 ran by hand in sessions of the
place-and-route tool that load the stage databases as the flow does
(``flow/common.tcl``) and write nothing back.

1 Counts by group
-----------------

The buffers by group and by the stage whose database first holds them are
listed below, as ``hold_groups.py`` gives them. The last column counts the
buffers that no session needs (section 2).

==============================  =======  ======  ======  ======  =======  ==========
Group                           Buffers  Share   Chains  Clock   Routed   Needed by
                                                         tree    wires    no session
==============================  =======  ======  ======  ======  =======  ==========
link inputs                     3,003    8.8%    719     2,476   526      62
link outputs                    505      1.5%    300     154     351      318
write data                      1,764    5.2%    972     492     1,272    1,681
return data                     584      1.7%    574     557     25       564
dispatch, other partition pins  1,012    3.0%    546     231     775      979
reorder buffer                  2,710    7.9%    1,444   294     2,416    2,574
SRAM pins                       2,032    5.9%    984     1,009   1,000    950
scan                            19,408   56.7%   10,881  4,715   14,688   18,494
other                           3,190    9.3%    1,947   600     2,568    2,888
all                             34,208           18,367  10,528  23,621   28,510
==============================  =======  ======  ======  ======  =======  ==========

Global routing added 59. Of the functional groups, 5,112 buffers also
reach scan ends, mostly a buffer behind a register that feeds both its
functional loads and the next flop's scan input.

2 Need by mode and corner
-------------------------

A buffer is needed by a session where one of its paths goes short once
the delay of the hold buffers on it is taken out. The counts are listed
below. The func and shift columns of one load and corner differ by less
than 1% except in the group other, so the shift columns are left out. The
scan input's hold check is timed in func too, since the case of
``scan_en`` does not turn it off.

==============================  ======  ======  ======  ======  ======  =========
Group                           View    View    Flat    Flat    Any     10 ps
                                FF      SS      FF      SS      shift   spare in
                                func    func    func    func    only    every one
==============================  ======  ======  ======  ======  ======  =========
link inputs                     2,922   2,917   2,917   2,917   16      45
link outputs                    10      4       184     4       3       127
write data                      83      20      83      20      0       1,549
return data                     0       19      0       20      0       512
dispatch, other partition pins  33      0       29      0       0       773
reorder buffer                  134     13      131     13      2       2,416
SRAM pins                       1,079   33      1,079   33      3       543
scan                            910     142     907     142     1       14,707
other                           231     98      231     98      71      2,490
all                             5,402   3,246   5,561   3,247   96      23,162
==============================  ======  ======  ======  ======  ======  =========

Of all buffers, 5,695 are needed by some session, 3,299 of them at both
corners (most of them link inputs), 2,357 at FF alone and 39 at SS alone.
28,510 (83%) are needed by none, and 23,162 (68%) would leave their paths
the repair's 10 ps in every session without their chains. Three buffers
lie on no reported path. Through the buffers, the least hold slack at FF
is 18.4 ps on the view and 13.9 ps flat, and the median path stands 43 ps
(scan) to 110 ps (SRAM pins) above 0 at FF, where the repair aims at 10.

The flat slack less the slack through the partition's view, least and
median over each group's buffers, is listed below (ps).

==============================  ============  ============  ============  ============
Group                           func FF       func SS       shift FF      shift SS
==============================  ============  ============  ============  ============
link inputs                     0.0, 4.4      0.0, 0.2      0.0, 4.9      -26.7, -10.6
link outputs                    -55.5, -44.6  -0.4, -0.4    -45.1, -45.1  -48.5, -48.5
write data                      -0.4, 0.0     -0.5, 0.2     -0.4, 0.0     -0.5, 0.1
return data                     -0.1, 0.0     -0.3, 0.0     -0.1, 0.0     -0.3, 0.0
dispatch, other partition pins  -0.3, 0.0     -0.2, 0.1     -0.3, 0.0     -0.2, 0.1
reorder buffer, scan            0.0, 0.0      0.0, 0.0      0.0, 0.0      -10.6, 0.0
SRAM pins, other                0.0, 0.0      0.0, 0.0      0.0, 0.0      0.0, 0.0
==============================  ============  ============  ============  ============

At ``s2m_drs_data[345]`` at func FF the view's budget counts from a top
register at 350.4 ps with 30.2 ps of common-path credit, and the flat one
from a register in ``u_chan_3`` at 375.6 ps with 10.8 ps, so the flat
slack is 44.6 ps lower (65.6 against 21.0 ps).

3 Causes by group
-----------------

What sets each group's need is listed below. None of them accounts for
the bulk, which the repair adds beyond any need (section 4).

==============================  ============================================================
Group                           Cause of the need
==============================  ============================================================
link inputs                     The port budget. The minimum input delay of 0 counts from
                                the early arrival of the reference register, and the
                                capture register's clock comes late with no common-path
                                credit, so the 5% derates on about 540 ps (SS) and 330 ps
                                (FF) of clock open the window. Worst without the chain
                                -98.3 ps at SS and -56.5 ps at FF, larger at SS. The 30 ps
                                of ``checks(hold_extra)`` come on top in repair.
link outputs                    The port budget's reference, which flat is a partition
                                register. 184 needed flat at FF against 10 on the view.
                                The 30 ps of extra hold serve this, and the measured gap
                                is 45 to 56 ps at FF and 48.5 ps in shift at SS.
write data, dispatch            The clock offset. The top's leaves stand 17 ps before the
                                partitions' at FF (325.7 against 342.7 ps) and level at
                                SS (543.9 ps both), so top-to-partition paths need 83 and
                                33 buffers at FF and 20 and 0 at SS.
return data                     None once routed. At the clock tree the partition pins
                                stood at 208.9 ps at FF and 311.7 ps at SS against 226.2
                                and 345.8 ps routed, so 557 buffers went in for a
                                partition that launched too early.
SRAM pins                       SRAM hold at FF, from the typical-only SRAM view with its
                                10% early derate: 1,079 at FF, 33 at SS.
scan, reorder buffer, other     Register-to-register hold at FF between neighbouring
                                leaves (scan 910, reorder buffer 134, other 231, and 71
                                more in shift). At the clock tree the top's leaves spread
                                52.6 ps at FF and 59.4 ps at SS against 33.9 and 50.2 ps
                                routed.
==============================  ============================================================

4 The repair passes
-------------------

The stage logs give the passes. The clock tree stage's repair added
10,510 hold buffers for 4,118 ends short on the tree's estimate. The
repair on routed wires (``flow/droute.tcl``) made three hold passes before
its first route of the changes, adding 8,612, 7,212 and 7,797 buffers. At
each pass one end stood short beyond any buffer's reach, the inferred
clock gating check of the management clock mux in shift (-4,877.7 ps at
``_042216_/C2``), which the flat checks report apart and the ECO stage's
census of misses leaves out.

Both stages were replayed by hand. The global-route database was routed
again in detail and extracted as ``flow/droute.tcl`` does, with the link
ports' extra hold in place, and its hold repaired at 10 ps with 40% of
buffers at most. The clock tree database was taken with all 10,528 hold
buffers removed and timed on the placement estimate. The passes gave the
figures below. The router's hold repair ran with its default and with its
setting that pads only the ends short of the margin.

=========================================  ===========  =================================
Pass, starting point                       Hold         Ends under 10 ps after, worst
                                           buffers      end at FF and SS
                                           added
=========================================  ===========  =================================
Routed, before repair                      0            476 at func FF (167 below 0),
                                                        1 at func SS
Routed, default, first pass                8,627        none but the gating check
Routed, default, second pass               8,051        none but the gating check
Routed, default, third pass                8,206        none but the gating check
Routed, gating check left out, only        549          none, 10.17 ps and 20.77 ps
short ends padded
Routed, then one default pass              900          none
Tree, before repair                        0            3,660 at func FF (1,838 below 0)
Tree, default                              10,312       none but the gating check
Tree, gating check left out                10,316       none
Tree, gating check left out, only short    6,380        none, 10.0 ps and 11.1 ps
ends padded
=========================================  ===========  =================================

On routed wires the default pass pads ends that already meet the margin,
and the gating check keeps hold failing, so the second and third passes
added 16,257 buffers with no end under the margin. At the tree the gating
check changes nothing and padding only short ends saves 38%. Of the tree
stage's 10,528 buffers 6,644 are needed by no session of the routed
database, and of the routed stage's 23,621 buffers 21,815.

5 Proposed fixes
----------------

The fixes below are proposals from these figures. None was built or run
through a whole flow in this record.

1. Hold repair on routed wires pads only the ends short of their margin,
   and the management clock mux's gating check is left out of hold repair
   in shift, as the flat checks and the ECO stage's census already leave
   it (``hold_repair_exclusions`` can disable the inferred check at the mux
   that ``clk_mgmt`` is defined on and take it back after). The routed
   replay met 10 ps everywhere with 549 buffers where the flow added
   23,621. The router's setting belongs in a hook of ``tools/``.
2. A balance that holds at SS and at FF. The BUFx4 delay cells ahead of
   the top's register tree go from 27.5 ps at SS to 15.0 ps at FF (0.55),
   the trunk's INVx11 and INVx13 stages from about 27 to 19 ps (0.69), and
   the leaves from 543.9 to 342.7 ps in the partitions (0.63) and to
   325.7 ps at the top (0.60). Four BUFx4 cells (about 110 ps at SS, 60 at
   FF) in place of two inverter pairs loaded as the trunk's repeaters
   (about 110 and 76 ps) keep SS level and move the top's FF leaves about
   16 ps later. The tree stage can aim at both ``func_slow`` and
   ``func_fast`` with the two kinds. That takes the 17 ps FF offset off
   write data and dispatch (116 buffers needed at FF) and about 17 of
   the 45 ps by which the flat link outputs trail the view.
3. Margins for each group from the measured view-to-flat difference, set
   after fix 2 and measured again with ``make hold-groups-slack``. On this
   database the link outputs need 56 ps in func and 49 ps in shift beyond
   the view's check, and the link inputs 0 in func and 27 ps in shift,
   where both have 30 ps in both modes. The partition pins (write data,
   return data, dispatch) differ by 0.5 ps or less and need none. The
   reorder buffer and scan ends differ by 10.6 ps at shift SS alone.
4. Hold repair before detailed routing on a clock that matches the routed
   one. At the tree the partition pins stood 34.1 ps early at SS and
   17.3 ps at FF against their routed arrival, and the top's leaves spread
   52.6 ps at FF where they spread 33.9 ps routed. Calibrating the tree
   stage's clock estimate (the clock wire RC of ``set_wire_rc -clock``,
   and the partition pins' latency) to the routed clock of the last run,
   and then padding only short ends (6,380 buffers at the tree in the
   replay), leaves the routed repair what the routing itself moves.

With fixes 1 and 4 alone the replays suggest some 7,000 hold buffers in
place of 34,208, an estimate, since the routed replay started from the
tree stage's own 10,528 buffers and the two were not run in sequence.

6 Not run and weaknesses
------------------------

* The need of a buffer is judged on its paths with the whole chain's delay
  taken out, which ignores the load that the chain's removal changes and
  the wire it adds. A buffer whose paths are not among the four reported
  for an end is judged on those that are.
* A buffer that serves several groups counts once, in the first group of
  the script's order, so functional groups take some scan need.
* The sessions read the flow's extraction, not the sign-off command's,
  whose clock at the partition pins differed by 15.4 ps in r24. Nothing
  in this record ran through the sign-off command.
* The replays skipped the routed repair's slew repair and setup passes
  and its route of the changes, so their slacks are before rerouting.
* The timer's path objects could not be read past the first 1,024 paths of
  a flat session, so ``hold_paths.tcl`` reads its text report instead.
* ``hold_groups.py`` failed as it must on a missing DEF (``No such file``),
  on a DEF cut inside its nets (``no whole NETS section``), on a path file
  with a slack that is not a number and on LEF files that lack a master's
  pins. ``make hold-groups-slack`` stopped at its first session with a
  missing netlist (``FAIL input: cannot read build/none/6_final.v``).
