.. ==============================================================
.. r18_top_trunk_repeaters.rst  trunk of buffered segments, attempt
.. ==============================================================

r18 Partition trunk with buffer repeaters
=========================================

The clock trunk of r12 to r14 was a binary tree of four levels along the
west edge of the partition column: a buffer at the column's middle, one at
each quarter and one at each pair of partitions. Its segments of 93 um and
186 um had no repeater and were drawn at twice the least width. Against the
estimate at the tree, the routed trunk of r14 came late at every level
(func SS, one path from the clk_core port to ``u_chan_3/clk_core``).

::

    stage                        tree estimate   routed (r14)
    clock_trunk_entry/Y (BUFx16f)      43.2 ps        30.6 ps
    clock_trunk_0_0/Y   (BUFx16f)      49.3           71.6
    clock_trunk_1_0/Y   (BUFx16f)      59.1           90.9
    clock_trunk_2_1/Y   (BUFx12f)      37.6           63.2
    u_chan_3/clk_core   (pin)         320.7 ps       382.8 ps

The routed load of the first two levels was 37% and 65% above the estimate,
since the router tapered the wide wires, and the segments' delay grows with
the square of their length. In r18 the trunk took repeaters that keep each
driven branch under 60 um (``clock(trunk_span)``), a BUFx12f each, and drew
its wires at the least width. It also took the root mux's output ahead of
the register tree's own two buffers.

The figures of the flow's own reports at the slow corner follow.

==============================  ============  =============
Figure, func SS                 r14 routed    r18 routed
==============================  ============  =============
Partition pins, tree estimate   320.7 ps      377.6 ps
Partition pins, routed          382.8 ps      402.6 ps
Partition leaves, latest        602.7 ps      607.8 ps
Top leaves                      not recorded  553.1-637.6 ps
==============================  ============  =============

Each repeater took 22 to 25 ps, most of it the buffer's own delay, so the
trunk came out no faster, only closer to its estimate (25 ps late instead
of 62 ps). The buffers' small first stage gains nothing on a segment this
short. This run was built from the flow with the buffer repeaters and was
not put through the sign-off command. Run r19 took inverters.
